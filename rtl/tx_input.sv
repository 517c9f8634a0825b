// Core-side write of the TX FIFO, one wire verdict with its CRC-8 and arrival stamp per entry.
module tx_input
  import ddos_pkg::*;
  import link_pkg::*;
(
  input  logic        clk,                 // core_clk
  input  logic        rst,                 // core_rst
  input  logic        power_on_rst,        // core_clk, power-on only
  input  logic        tx_running,          // tx domain out of reset, synchronized
  input  logic [STAMP_BITS-1:0] stamp_now,

  input  logic        verdict_valid,
  output logic        verdict_ready,
  input  verdict_t    verdict,
  input  logic        verdict_late,        // older than LATE_LIMIT, registered beside the verdict
  output logic [9:0]  fifo_level,
  output logic        late_drop,           // late verdict taken and not written

  output logic        ram_write,
  output logic [8:0]  ram_address,
  output logic [79:0] ram_data,
  output logic [9:0]  write_gray,
  input  logic [9:0]  read_gray            // synchronized to clk
);

  logic [9:0]  write_pointer, read_pointer;
  logic [55:0] body;
  logic        late;
  logic        room;

  assign read_pointer = gray_to_binary10(read_gray);
  assign fifo_level = write_pointer - read_pointer;

  // The level never exceeds the 512 entries, so the FIFO is full exactly when
  // the gray pointers differ in their two top bits alone. That keeps the room
  // test off the gray decode and the subtraction.
  assign room = write_gray != {~read_gray[9:8], read_gray[7:0]};

  // A late verdict is taken even while the tx domain is in reset, so nothing
  // waits long enough for its 16-bit age to wrap.
  assign late = verdict_late;

  assign verdict_ready = !rst && (late || (tx_running && room));
  assign ram_write = verdict_valid && verdict_ready && !late;
  assign late_drop = verdict_valid && verdict_ready && late;
  assign ram_address = write_pointer[8:0];

`ifndef SYNTHESIS
  // LATE FLAG AND ROOM CHECK
  always_ff @(posedge clk)
    if (!rst) begin
      assert (!verdict_valid || verdict_late == (STAMP_BITS'(stamp_now - verdict.stamp) > STAMP_BITS'(LATE_LIMIT)))
        else $error("tx_input: late flag %b for a verdict of age %0d", verdict_late,
                    STAMP_BITS'(stamp_now - verdict.stamp));
      assert (room == (fifo_level != 10'd512))
        else $error("tx_input: room flag %b at a level of %0d", room, fifo_level);
    end
`endif

  logic unused_port;
  assign unused_port = ^{verdict.port, verdict.cookie};

  assign body = {verdict.tag, verdict.code, verdict.reason, 3'b000, verdict.service};
  assign ram_data = {verdict.stamp, body, crc8_verdict(body)};

  // never rewound, a core reset leaves the pointer where it is
  always_ff @(posedge clk or posedge power_on_rst)
    if (power_on_rst) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (ram_write) begin
      write_pointer <= write_pointer + 10'd1;
      write_gray <= (write_pointer + 10'd1) ^ ((write_pointer + 10'd1) >> 1);
    end

endmodule
