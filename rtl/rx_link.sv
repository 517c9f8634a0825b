// Descriptor link receiver with its clocking, framing and RX FIFO.
module rx_link
  import ddos_pkg::*;
  import link_pkg::*;
(
  // PINS
  input  logic                 rx_clk_pin,       // forwarded clock, LVDS25
  input  logic [RX_LANES-1:0]  rx_data_pin,      // LVDS25

  // RX DOMAIN RESET
  input  logic                 power_on_reset,   // asynchronous, every domain
  input  logic                 rx_soft_reset,    // core_clk pulse from the register file

  // CORE SIDE
  input  logic                 core_clk,
  input  logic                 core_power_on_rst,  // core_clk, power-on only, presets the reset copy
  input  logic                 core_reset_request,
  output logic                 desc_valid,
  input  logic                 desc_ready,
  output descriptor_t          desc,
  output logic                 desc_crc_ok,      // CRC checked again after the FIFO
  output logic [STAMP_BITS-1:0] desc_stamp,
  input  logic [STAMP_BITS-1:0] stamp_gray,      // stamp clock, core_clk register

  // STATUS, core_clk
  output logic                 rx_locked,
  output logic                 rx_clock_present,
  output logic [31:0]          count_good_frames,
  output logic [31:0]          count_crc_errors,
  output logic [31:0]          count_header_errors,
  output logic [31:0]          count_discarded,
  output logic [31:0]          count_lock_losses,
  output logic [EVENT_CLASSES-1:0] events
);

  logic rx_eclk, rx_clk;
  logic eclk_stop, divider_reset;
  logic align_slip;

  // CLOCKING
  ECLKSYNCB eclk_sync (
    .ECLKI (rx_clk_pin),
    .STOP  (eclk_stop),
    .ECLKO (rx_eclk)
  );

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI    (rx_eclk),
    .RST     (divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (rx_clk)
  );

  // LANES
  logic [3:0]  lane_bits [RX_LANES];
  logic [39:0] word;
  logic        header_data, header_idle;

  // ALIGNWD is tied off. Its step on the device is not confirmed for IDDRX2F,
  // so the word boundary is found by the bit select in rx_align instead.
  for (genvar lane = 0; lane < RX_LANES; lane++) begin : g_lane
    logic delayed;

    // The tap count of the centred mode is given outright, because nextpnr
    // takes the DEL_VALUE that Yosys always passes (0 when unset) over the mode.
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(11)) delay (
      .A (rx_data_pin[lane]),
      .Z (delayed)
    );

    IDDRX2F gearing (
      .D       (delayed),
      .SCLK    (rx_clk),
      .ECLK    (rx_eclk),
      .RST     (divider_reset),
      .ALIGNWD (1'b0),
      .Q0      (lane_bits[lane][0]),
      .Q1      (lane_bits[lane][1]),
      .Q2      (lane_bits[lane][2]),
      .Q3      (lane_bits[lane][3])
    );
  end

  // RESETS
  logic core_por, core_rst, rx_por, rx_rst, rx_reset_seen, hold, hold_watch;

  link_reset_sync core_por_sync (.clk(core_clk), .reset_in(power_on_reset), .reset_out(core_por));
  reset_copy core_reset (.clk(core_clk), .power_on_rst(core_power_on_rst), .request(core_reset_request), .rst(core_rst));
  link_reset_sync rx_por_sync   (.clk(rx_clk),   .reset_in(power_on_reset), .reset_out(rx_por));
  link_reset_sync rx_rst_sync   (.clk(rx_clk),   .reset_in(hold),           .reset_out(rx_rst));
  link_sync rx_reset_watch (.clk(rx_clk), .rst(rx_por), .d(hold_watch), .q(rx_reset_seen));

  // HEARTBEAT
  logic [3:0] heartbeat_divider;
  logic       heartbeat;

  always_ff @(posedge rx_clk or posedge rx_por)
    if (rx_por)
      heartbeat_divider <= '0;
    else
      heartbeat_divider <= heartbeat_divider + 4'd1;

  link_sync heartbeat_sync (.clk(core_clk), .rst(core_por), .d(heartbeat_divider[3]), .q(heartbeat));

  // RX DOMAIN
  logic        ram_write;
  logic [8:0]  ram_write_address;
  logic [95:0] ram_write_data;
  logic [8:0]  write_gray, read_gray, write_gray_core, read_gray_rx;
  logic        locked_rx, locked_core;
  logic [5:0]  count_gray_rx [5];
  logic [5:0]  count_gray_core [5];

  rx_align aligner (
    .clk         (rx_clk),
    .rst         (rx_rst),
    .lane_bits   (lane_bits),
    .slip        (align_slip),
    .word        (word),
    .header_data (header_data),
    .header_idle (header_idle)
  );

  rx_frame framer (
    .clk               (rx_clk),
    .rst               (rx_rst),
    .power_on_rst      (rx_por),
    .reset_seen        (rx_reset_seen),
    .word              (word),
    .header_data       (header_data),
    .header_idle       (header_idle),
    .align_slip        (align_slip),
    .ram_write         (ram_write),
    .ram_address       (ram_write_address),
    .ram_data          (ram_write_data),
    .write_gray        (write_gray),
    .read_gray         (read_gray_rx),
    .locked            (locked_rx),
    .good_gray         (count_gray_rx[0]),
    .crc_error_gray    (count_gray_rx[1]),
    .header_error_gray (count_gray_rx[2]),
    .discard_gray      (count_gray_rx[3]),
    .lock_loss_gray    (count_gray_rx[4])
  );

  // ARRIVAL STAMP
  // Taken with the first word of a descriptor, a fixed 8 rx_clk cycles after
  // the word register holds the frame's last word. The gray code is decoded by
  // nibbles and then across them, so bits 15:12 go with the first word and
  // bits 11:0 with the second. Both halves are the view of the first word's cycle.
  logic [STAMP_BITS-1:0] stamp_gray_rx, stamp_nibbles;
  logic [11:0]           stamp_low;
  logic [107:0]          ram_write_word;

  link_sync #(.WIDTH(STAMP_BITS)) stamp_sync (.clk(rx_clk), .rst(rx_por), .d(stamp_gray), .q(stamp_gray_rx));

  always_ff @(posedge rx_clk) begin
    for (int nibble = 0; nibble < 4; nibble++)
      stamp_nibbles[4*nibble +: 4] <= gray_to_binary4(stamp_gray_rx[4*nibble +: 4]);
    stamp_low[11:8] <= stamp_nibbles[11:8] ^ {4{stamp_nibbles[12]}};
`ifdef BREAK_RX_STAMP_SPLIT
    // Planted break: the parity of bits 11:8 is left out of bits 7:0.
    stamp_low[7:4] <= stamp_nibbles[7:4] ^ {4{stamp_nibbles[12]}};
    stamp_low[3:0] <= stamp_nibbles[3:0] ^ {4{stamp_nibbles[12] ^ stamp_nibbles[4]}};
`else
    stamp_low[7:4] <= stamp_nibbles[7:4] ^ {4{stamp_nibbles[12] ^ stamp_nibbles[8]}};
    stamp_low[3:0] <= stamp_nibbles[3:0] ^ {4{stamp_nibbles[12] ^ stamp_nibbles[8] ^ stamp_nibbles[4]}};
`endif
  end

  assign ram_write_word = ram_write_address[0] ? {stamp_low, ram_write_data}
                                               : {8'd0, stamp_nibbles[15:12], ram_write_data};

`ifndef SYNTHESIS
  // STAMP SPLIT CHECK
  // The two halves written against the direct decode of the first word's cycle.
  logic [STAMP_BITS-1:0] stamp_direct, stamp_first;
  logic [3:0]            stamp_written;

  always_ff @(posedge rx_clk) begin
    stamp_direct <= gray_to_binary16(stamp_gray_rx);
    if (ram_write && !ram_write_address[0]) begin
      stamp_first <= stamp_direct;
      stamp_written <= stamp_nibbles[15:12];
    end
    if (ram_write && ram_write_address[0])
      assert ({stamp_written, stamp_low} == stamp_first)
        else $error("rx_link: arrival stamp %04h written against %04h", {stamp_written, stamp_low},
                    stamp_first);
  end
`endif

  // FIFO
  logic         ram_read;
  logic [8:0]   ram_read_address;
  logic [107:0] ram_read_data;

  async_fifo_ram #(.WIDTH(108), .ADDRESS_BITS(9)) fifo_ram (
    .write_clk     (rx_clk),
    .write_enable  (ram_write),
    .write_address (ram_write_address),
    .write_data    (ram_write_word),
    .read_clk      (core_clk),
    .read_enable   (ram_read),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data)
  );

  link_sync #(.WIDTH(9)) write_pointer_sync (.clk(core_clk), .rst(core_por), .d(write_gray), .q(write_gray_core));
  link_sync #(.WIDTH(9)) read_pointer_sync  (.clk(rx_clk),   .rst(rx_por),   .d(read_gray),  .q(read_gray_rx));
  link_sync locked_sync (.clk(core_clk), .rst(core_por), .d(locked_rx), .q(locked_core));

  logic [8:0] flushed;

  rx_output output_side (
    .clk          (core_clk),
    .rst          (core_rst),
    .power_on_rst (core_por),
    .write_gray   (write_gray_core),
    .read_gray    (read_gray),
    .ram_read     (ram_read),
    .ram_address  (ram_read_address),
    .ram_data     (ram_read_data),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc         (desc),
    .desc_crc_ok  (desc_crc_ok),
    .desc_stamp   (desc_stamp),
    .flushed      (flushed)
  );

  // CLOCK WATCH AND RESTART
  logic clock_lost;

  rx_monitor monitor (
    .clk           (core_clk),
    .power_on_rst  (core_por),
    .soft_reset    (rx_soft_reset),
    .heartbeat     (heartbeat),
    .locked_sync   (locked_core),
    .hold          (hold),
    .hold_watch    (hold_watch),
    .eclk_stop     (eclk_stop),
    .divider_reset (divider_reset),
    .clock_present (rx_clock_present),
    .locked        (rx_locked),
    .clock_lost    (clock_lost)
  );

  // COUNTS
  // Each rx count crosses as a 6-bit gray code and is widened here, which holds
  // because it can advance by at most two between core_clk samples.
  logic [31:0] total [5];
  logic [5:0]  last [5];
  logic [4:0]  advanced;                // bit 0 unused, good frames raise no event
  logic        locked_last;

  for (genvar i = 0; i < 5; i++) begin : g_count
    logic [5:0] binary;
    logic [5:0] step;

    link_sync #(.WIDTH(6)) count_sync (.clk(core_clk), .rst(core_por), .d(count_gray_rx[i]), .q(count_gray_core[i]));

    assign binary = gray_to_binary6(count_gray_core[i]);
    assign step = binary - last[i];
    if (i == 3) begin : g_discard
      assign advanced[i] = step != 6'd0 || flushed != 9'd0;
    end else begin : g_other
      assign advanced[i] = step != 6'd0;
    end

    always_ff @(posedge core_clk or posedge core_por)
      if (core_por) begin
        last[i] <= '0;
        total[i] <= '0;
      end else begin
        last[i] <= binary;
        total[i] <= total[i] + 32'(step) + (i == 3 ? 32'(flushed) : 32'd0);
      end

`ifndef SYNTHESIS
    // COUNT STEP CHECK
    always_ff @(posedge core_clk or posedge core_por)
      if (!core_por)
        assert (step <= 6'd2)
          else $error("rx_link: count %0d advanced by %0d in one core_clk cycle", i, step);
`endif
  end

  assign count_good_frames = total[0];
  assign count_crc_errors = total[1];
  assign count_header_errors = total[2];
  assign count_discarded = total[3];
  assign count_lock_losses = total[4];

  // EVENTS
  always_ff @(posedge core_clk or posedge core_por)
    if (core_por)
      locked_last <= 1'b0;
    else
      locked_last <= rx_locked;

  logic unused_advanced;
  assign unused_advanced = advanced[0];

  always_comb begin
    events = '0;
    events[EV_RX_CLOCK_LOST] = clock_lost;
    events[EV_RX_LOCK_LOST] = advanced[4];
    events[EV_RX_LOCKED] = rx_locked && !locked_last;
    events[EV_RX_CRC_ERROR] = advanced[1];
    events[EV_RX_HEADER_ERROR] = advanced[2];
    events[EV_RX_DISCARD] = advanced[3];
  end

endmodule
