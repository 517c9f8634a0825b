// Verdict link transmitter with its TX FIFO and output clocking.
module tx_link
  import ddos_pkg::*;
  import link_pkg::*;
(
  // CLOCKS FROM PLL B
  input  logic                 tx_eclk,          // 240 MHz
  input  logic                 tx_pll_locked,
  input  logic                 power_on_reset,
  input  logic                 tx_soft_reset,    // core_clk pulse

  // CORE SIDE
  input  logic                 core_clk,
  input  logic                 core_power_on_rst,  // core_clk, power-on only, presets the reset copy
  input  logic                 core_reset_request,
  input  logic                 verdict_valid,
  output logic                 verdict_ready,    // low while the tx domain is in reset, except for a late verdict
  input  verdict_t             verdict,
  input  logic                 verdict_late,     // older than LATE_LIMIT now
  output logic [9:0]           fifo_level,       // verdicts waiting, core_clk view
  input  logic [STAMP_BITS-1:0] stamp_now,       // stamp clock, core_clk
  input  logic [STAMP_BITS-1:0] stamp_gray,      // the same, gray coded for tx_clk

  // LOSS COUNTS, core_clk
  output logic [31:0]          count_late_drops,
  output logic [31:0]          count_tx_losses,

  // PINS
  output logic                 tx_clk_pin,       // LVDS25
  output logic [TX_LANES-1:0]  tx_data_pin,      // LVDS25

  output logic [EVENT_CLASSES-1:0] events
);

  logic eclk, tx_clk;
  logic eclk_stop, divider_reset;

  // CLOCKING
  ECLKSYNCB eclk_sync (
    .ECLKI (tx_eclk),
    .STOP  (eclk_stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI    (eclk),
    .RST     (divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (tx_clk)
  );

  // RESETS
  logic core_por, core_rst, tx_por, tx_rst, hold, quiesce, pll_locked;

  link_reset_sync core_por_sync (.clk(core_clk), .reset_in(power_on_reset), .reset_out(core_por));
  reset_copy core_reset (.clk(core_clk), .power_on_rst(core_power_on_rst), .request(core_reset_request), .rst(core_rst));
  link_reset_sync tx_por_sync   (.clk(tx_clk),   .reset_in(power_on_reset), .reset_out(tx_por));
  link_reset_sync tx_rst_sync   (.clk(tx_clk),   .reset_in(hold),           .reset_out(tx_rst));
  link_sync pll_sync (.clk(core_clk), .rst(core_por), .d(tx_pll_locked), .q(pll_locked));

  logic sequence_done, reset_event;

  tx_control control (
    .clk           (core_clk),
    .power_on_rst  (core_por),
    .soft_reset    (tx_soft_reset),
    .pll_locked    (pll_locked),
    .hold          (hold),
    .quiesce       (quiesce),
    .eclk_stop     (eclk_stop),
    .divider_reset (divider_reset),
    .running       (sequence_done),
    .reset_event   (reset_event)
  );

  // FIFO
  logic        ram_write, ram_read, late_drop;
  logic [8:0]  ram_write_address, ram_read_address;
  logic [79:0] ram_write_data, ram_read_data;
  logic [9:0]  write_gray, read_gray, write_gray_tx, read_gray_core;
  logic        running_tx, running_core;

  link_sync #(.WIDTH(10)) write_pointer_sync (.clk(tx_clk),   .rst(tx_por),   .d(write_gray), .q(write_gray_tx));
  link_sync #(.WIDTH(10)) read_pointer_sync  (.clk(core_clk), .rst(core_por), .d(read_gray),  .q(read_gray_core));
  link_sync running_sync (.clk(core_clk), .rst(core_por), .d(running_tx), .q(running_core));

  tx_input input_side (
    .clk           (core_clk),
    .rst           (core_rst),
    .power_on_rst  (core_por),
    .tx_running    (running_core && sequence_done),
    .stamp_now     (stamp_now),
    .verdict_valid (verdict_valid),
    .verdict_ready (verdict_ready),
    .verdict       (verdict),
    .verdict_late  (verdict_late),
    .fifo_level    (fifo_level),
    .late_drop     (late_drop),
    .ram_write     (ram_write),
    .ram_address   (ram_write_address),
    .ram_data      (ram_write_data),
    .write_gray    (write_gray),
    .read_gray     (read_gray_core)
  );

  async_fifo_ram #(.WIDTH(80), .ADDRESS_BITS(9)) fifo_ram (
    .write_clk     (core_clk),
    .write_enable  (ram_write),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_clk      (tx_clk),
    .read_enable   (ram_read),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data)
  );

  // TX DOMAIN
  logic [15:0]           word;
  logic [STAMP_BITS-1:0] stamp_gray_tx, stamp_tx;
  logic                  quiesce_tx;
  logic [5:0]            late_gray, loss_gray;

  link_sync #(.WIDTH(STAMP_BITS)) stamp_sync (.clk(tx_clk), .rst(tx_por), .d(stamp_gray), .q(stamp_gray_tx));
  link_sync quiesce_sync (.clk(tx_clk), .rst(tx_por), .d(quiesce), .q(quiesce_tx));

  always_ff @(posedge tx_clk)
    stamp_tx <= gray_to_binary16(stamp_gray_tx);

  tx_frame framer (
    .clk          (tx_clk),
    .rst          (tx_rst),
    .power_on_rst (tx_por),
    .ram_read     (ram_read),
    .ram_address  (ram_read_address),
    .ram_data     (ram_read_data),
    .write_gray   (write_gray_tx),
    .read_gray    (read_gray),
    .stamp_now    (stamp_tx),
    .stamp_gray   (stamp_gray_tx),
    .quiesce      (quiesce_tx),
    .running      (running_tx),
    .word         (word),
    .late_gray    (late_gray),
    .loss_gray    (loss_gray)
  );

  // LANES
  // In bit time t, lane l carries word bit 15 - (4t + l), and D0 leaves first.
  for (genvar lane = 0; lane < TX_LANES; lane++) begin : g_lane
    ODDRX2F gearing (
      .SCLK (tx_clk),
      .ECLK (eclk),
      .RST  (divider_reset),
      .D0   (word[15 - lane]),
      .D1   (word[11 - lane]),
      .D2   (word[7 - lane]),
      .D3   (word[3 - lane]),
      .Q    (tx_data_pin[lane])
    );
  end

  // forwarded clock, edge aligned with the data
  ODDRX2F clock_gearing (
    .SCLK (tx_clk),
    .ECLK (eclk),
    .RST  (divider_reset),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (tx_clk_pin)
  );

  // COUNTS
  // Both tx_clk counts advance by at most two between core_clk samples. The
  // core-side late drop is registered before the 32-bit add, so the count and
  // EV_LATE_DROP follow the drop by one cycle.
  logic [5:0]  late_gray_core, loss_gray_core, late_last, loss_last, late_step, loss_step;
  logic [31:0] late_total, loss_total;
  logic        late_drop_seen;

  link_sync #(.WIDTH(6)) late_sync (.clk(core_clk), .rst(core_por), .d(late_gray), .q(late_gray_core));
  link_sync #(.WIDTH(6)) loss_sync (.clk(core_clk), .rst(core_por), .d(loss_gray), .q(loss_gray_core));

  assign late_step = gray_to_binary6(late_gray_core) - late_last;
  assign loss_step = gray_to_binary6(loss_gray_core) - loss_last;

  always_ff @(posedge core_clk or posedge core_por)
    if (core_por) begin
      late_last <= '0;
      loss_last <= '0;
      late_total <= '0;
      loss_total <= '0;
      late_drop_seen <= 1'b0;
    end else begin
      late_last <= gray_to_binary6(late_gray_core);
      loss_last <= gray_to_binary6(loss_gray_core);
      late_drop_seen <= late_drop;
      late_total <= late_total + 32'(late_step) + 32'(late_drop_seen);
      loss_total <= loss_total + 32'(loss_step);
    end

  assign count_late_drops = late_total;
  assign count_tx_losses = loss_total;

  // EVENTS
  always_comb begin
    events = '0;
    events[EV_TX_RESET] = reset_event;
    events[EV_LATE_DROP] = late_step != 6'd0 || late_drop_seen;
    events[EV_VERDICT_LOST] = loss_step != 6'd0;
  end

endmodule
