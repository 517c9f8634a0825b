// Event ring with once-and-count records, masks and the interrupt output.
module event_log
  import ddos_pkg::*;
(
  input  logic                 clk,              // core_clk
  input  logic                 power_on_rst,     // core_clk, power-on only
  input  logic                 reset_request,
  input  logic [EVENT_CLASSES-1:0] events,
  input  logic [9:0]           now,

  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [REG_ADDRESS_BITS-1:0] reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,

  /* verilator lint_off SYMRSVDWORD */
  output logic                 interrupt
  /* verilator lint_on SYMRSVDWORD */
);

  // CORE RESET
  logic rst;

  reset_copy core_reset (.clk, .power_on_rst, .request(reset_request), .rst);

  localparam int RECORDS       = 1024;
  localparam int INDEX_BITS    = 10;
  localparam int POINTER_BITS  = INDEX_BITS + 1;
  localparam int COUNT_BITS    = 24;
  localparam int CLASS_BITS    = 5;

  localparam logic [4:0]  RECORD_BLOCK = 5'b00001;     // offsets 0x0800 to 0x0FFF

  typedef logic [POINTER_BITS-1:0] pointer_t;

  logic [15:0] offset;
  logic        bus_write;

  assign offset    = reg_addr[15:0];
  assign bus_write = reg_req && reg_write;

  // The register file decodes the window, and no register is wider than 17 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_bits;
  assign unused_bits = ^{reg_addr[23:16], reg_wdata[31:17]};
  /* verilator lint_on UNUSEDSIGNAL */

  // TIME STAMP

  // The stamp is {wraps of now, now, core cycles since now last changed},
  // which counts core cycles in step with the tick of the front end.
  logic [9:0]  now_last;
  logic [1:0]  era;
  logic [19:0] tick_cycles;
  logic [31:0] stamp;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      now_last    <= '0;
      era         <= '0;
      tick_cycles <= '0;
    end else begin
      now_last <= now;
      if (now != now_last) begin
        tick_cycles <= '0;
        if (now < now_last) era <= era + 2'd1;
      end else begin
        tick_cycles <= tick_cycles + 20'd1;
      end
    end

  assign stamp = {era, now_last, tick_cycles};

  // RING POINTERS, SEAL AND TAIL WRITES

  // Only sealed records can be consumed, and a new seal waits until the last
  // sealed batch is consumed, so one class never holds more than two records.
  pointer_t head;
  pointer_t tail;
  pointer_t sealed;                          // one past the last sealed record
  pointer_t tail_new;
  logic     tail_write;
  logic     seal;

  assign tail_new   = reg_wdata[POINTER_BITS-1:0];
  assign tail_write = bus_write && offset == ADDR_EVENT_TAIL
                   && pointer_t'(tail_new - tail) <= pointer_t'(sealed - tail);
  assign seal       = bus_write && offset == ADDR_EVENT_SEAL && tail == sealed;

  // CLASS STATE

  logic [EVENT_CLASSES-1:0]      active;     // record open or waiting to be placed
  logic [EVENT_CLASSES-1:0]      placed;     // open record written to the ring
  logic [EVENT_CLASSES-1:0]      dirty;      // ring copy behind the count
  logic [EVENT_CLASSES-1:0][4:0] pending;    // events not yet added to the count
  pointer_t [EVENT_CLASSES-1:0]  slot;

  // RING WRITE ARBITER

  // Round robin: the lowest dirty class above the last grant, else the
  // lowest dirty class. The grant is registered, so the class granted in
  // the previous cycle is left out until its dirty bit has been cleared.
  logic [EVENT_CLASSES-1:0] grant;
  logic                     grant_valid;
  logic [CLASS_BITS-1:0]    grant_class;
  logic [EVENT_CLASSES-1:0] candidates;
  logic [EVENT_CLASSES-1:0] above_last;
  logic [EVENT_CLASSES-1:0] candidates_above;
  logic [EVENT_CLASSES-1:0] grant_next;
  logic [EVENT_CLASSES-1:0] grant_last;

  assign candidates       = dirty & ~grant;
  assign above_last       = ~((grant_last << 1) - EVENT_CLASSES'(1));
  assign candidates_above = candidates & above_last;
  assign grant_next       = candidates_above != '0
                          ? candidates_above & (~candidates_above + EVENT_CLASSES'(1))
                          : candidates & (~candidates + EVENT_CLASSES'(1));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      grant       <= '0;
      grant_valid <= 1'b0;
      grant_last  <= EVENT_CLASSES'(1);
    end else begin
      grant       <= grant_next;
      grant_valid <= candidates != '0;
      if (candidates != '0) grant_last <= grant_next;
    end

  always_comb begin
    grant_class = '0;
    for (int c = 0; c < EVENT_CLASSES; c++)
      if (grant[c]) grant_class = CLASS_BITS'(c);
  end

  // CLASS UPDATE

  // A seal detaches every placed record from its class. A grant in the seal
  // cycle still adds its pending count to the sealed record one cycle later.
  // Pending events that were not granted stay pending and go to a new record.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      active     <= '0;
      placed     <= '0;
      dirty      <= '0;
      pending    <= '0;
      slot       <= '0;
      head       <= '0;
      sealed     <= '0;
    end else begin
      if (grant_valid && !placed[grant_class]) head <= head + pointer_t'(1);
      if (seal) sealed <= head;

      for (int c = 0; c < EVENT_CLASSES; c++) begin
        if (grant[c]) begin
          dirty[c]   <= 1'b0;
          pending[c] <= '0;
          if (!placed[c]) begin
            placed[c] <= 1'b1;
            slot[c]   <= head;
          end
        end

        if (seal && placed[c]) begin
          placed[c] <= 1'b0;
          if (grant[c] || !dirty[c]) active[c] <= 1'b0;
        end

        if (events[c]) begin
          active[c] <= 1'b1;
          dirty[c]  <= 1'b1;
          if (!active[c]) begin
            placed[c]  <= 1'b0;
            pending[c] <= 5'd1;
          end else if (grant[c]) begin
            pending[c] <= 5'd1;
          end else if (pending[c] != '1) begin
            pending[c] <= pending[c] + 5'd1;
          end
        end
      end
    end

  // RING WRITE

  // The write runs one cycle behind the grant. A class is granted at least
  // every 17 cycles while dirty, so its pending count stays below 18.
  logic                  write_valid;
  logic                  write_first;
  logic [CLASS_BITS-1:0] write_class;
  logic [4:0]            write_pending;
  logic [INDEX_BITS-1:0] write_index;
  logic [COUNT_BITS-1:0] count_table [EVENT_CLASSES];
  logic [COUNT_BITS-1:0] count_old;
  logic [COUNT_BITS:0]   count_sum;
  logic [COUNT_BITS-1:0] count_new;
  logic [INDEX_BITS-1:0] grant_index;

  assign grant_index = INDEX_BITS'(slot[grant_class]);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_valid   <= 1'b0;
      write_first   <= 1'b0;
      write_class   <= '0;
      write_pending <= '0;
      write_index   <= '0;
    end else begin
      write_valid   <= grant_valid;
      write_first   <= !placed[grant_class];
      write_class   <= grant_class;
      write_pending <= pending[grant_class];
      write_index   <= placed[grant_class] ? grant_index : head[INDEX_BITS-1:0];
    end

  assign count_old = count_table[write_class];
  assign count_sum = {1'b0, count_old} + (COUNT_BITS+1)'(write_pending);
  assign count_new = write_first ? COUNT_BITS'(write_pending)
                   : count_sum[COUNT_BITS] ? '1 : count_sum[COUNT_BITS-1:0];

  always_ff @(posedge clk)
    if (write_valid) count_table[write_class] <= count_new;

  // RING MEMORY

  // Two halves of two EBRs each. A count update rewrites only the count
  // half of a placed record.
  logic [31:0] stamp_mem [RECORDS];
  logic [28:0] count_mem [RECORDS];

  always_ff @(posedge clk)
    if (write_valid && write_first) stamp_mem[write_index] <= stamp;

  always_ff @(posedge clk)
    if (write_valid) count_mem[write_index] <= {write_class, count_new};

  // BUS READ PORT
  logic [INDEX_BITS-1:0] read_index;
  logic [31:0]           stamp_read;
  logic [28:0]           count_read;

  assign read_index = offset[INDEX_BITS:1];

  always_ff @(posedge clk) begin
    stamp_read <= stamp_mem[read_index];
    count_read <= count_mem[read_index];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      tail <= '0;
    else if (tail_write)
      tail <= tail_new;

  // STATUS, MASK AND INTERRUPT

  logic [EVENT_CLASSES-1:0] status;
  logic [EVENT_CLASSES-1:0] mask;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      status    <= '0;
      mask      <= '1;
      interrupt <= 1'b0;
    end else begin
      if (bus_write && offset == ADDR_EVENT_STATUS)
        status <= (status & ~reg_wdata[EVENT_CLASSES-1:0]) | events;
      else
        status <= status | events;
      if (bus_write && offset == ADDR_EVENT_MASK) mask <= reg_wdata[EVENT_CLASSES-1:0];
      interrupt <= |(status & ~mask);
    end

  // BUS READ

  logic        read_pending;
  logic        read_record;
  logic        read_word;
  logic [31:0] register_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_pending  <= 1'b0;
      read_record   <= 1'b0;
      read_word     <= 1'b0;
      register_data <= '0;
      reg_ack       <= 1'b0;
      reg_rdata     <= '0;
    end else begin
      read_pending  <= reg_req;
      read_record   <= reg_req && !reg_write && offset[15:11] == RECORD_BLOCK;
      read_word     <= offset[0];
      register_data <= '0;
      if (reg_req && !reg_write)
        case (offset)
          ADDR_EVENT_STATUS: register_data <= 32'(status);
          ADDR_EVENT_MASK:   register_data <= 32'(mask);
          ADDR_EVENT_HEAD:   register_data <= 32'(head);
          ADDR_EVENT_TAIL:   register_data <= 32'(tail);
          ADDR_EVENT_OPEN:   register_data <= 32'(active);
          ADDR_EVENT_SEAL:   register_data <= 32'(sealed);
          default: ;
        endcase

      reg_ack   <= read_pending;
      reg_rdata <= '0;
      if (read_pending)
        reg_rdata <= !read_record ? register_data
                   : read_word    ? stamp_read
                   :                {count_read[28:24], 3'h0, count_read[COUNT_BITS-1:0]};
    end

endmodule
