// Arrival stamps and cookie bits of one bank's lookups, kept beside its bucket engine in op order.
module stamp_queue
  import ddos_pkg::*;
#(
  parameter int DEPTH = 128              // above the lookups an engine can hold
) (
  input  logic                  clk,     // core_clk
  input  logic                  rst,

  input  logic                  push,    // lookup op taken by the engine
  input  logic [STAMP_BITS-1:0] push_stamp,
  input  logic                  push_cookie,
  input  logic [31:0]           push_tag,
  input  logic                  pop,     // engine verdict taken by the merge
  input  logic [31:0]           pop_tag,
  output logic [STAMP_BITS-1:0] head,
  output logic                  head_cookie
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [STAMP_BITS:0]   storage [DEPTH];
  logic [INDEX_BITS:0]   write_pointer, read_pointer;

  always_ff @(posedge clk)
    if (push) storage[write_pointer[INDEX_BITS-1:0]] <= {push_cookie, push_stamp};

  assign {head_cookie, head} = storage[read_pointer[INDEX_BITS-1:0]];

  always_ff @(posedge clk)
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_pointer <= write_pointer + (INDEX_BITS + 1)'(push);
      read_pointer  <= read_pointer + (INDEX_BITS + 1)'(pop);
    end

`ifndef SYNTHESIS
  // The pairing rests on the engine answering its lookups in queue order, so
  // simulation checks every pop against the tag pushed with its stamp.
  logic [31:0] tags [$];

  always_ff @(posedge clk)
    if (rst) begin
      tags.delete();
    end else begin
      if (pop && (tags.size() == 0 || tags[0] != pop_tag)) begin
        $display("stamp_queue: verdict tag %0d out of op order", pop_tag);
        $stop;
      end
      if (pop && tags.size() != 0) void'(tags.pop_front());
      if (push) tags.push_back(push_tag);
      if (tags.size() > DEPTH) begin
        $display("stamp_queue: more than %0d lookups held", DEPTH);
        $stop;
      end
    end
`else
  logic unused_tags;
  assign unused_tags = ^{push_tag, pop_tag};
`endif

endmodule
