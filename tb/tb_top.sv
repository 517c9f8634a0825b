// Top-level testbench shell: the engine, its four SRAM parts and the monitor taps.
module tb_top
  import ddos_pkg::*;
#(
  parameter int CLEAR_PAIRS = 1 << 20
) (
  input  logic                osc_clk,
  input  logic                reset_n,
  input  logic                rx_clk,
  input  logic [RX_LANES-1:0] rx_data,
  output logic                tx_clk,
  output logic [TX_LANES-1:0] tx_data,
  input  logic                spi_sclk,
  input  logic                spi_cs_n,
  input  logic                spi_mosi,
  output logic                spi_miso,
  output logic                irq_n,

  input  logic                reset_on_swap,     // core reset in the cycle of a swap request
  input  logic                pll_b_unlock,      // PLL B lock loss with its clock running

  output logic                core_clk_tap,
  output logic                clearing_tap,
  output logic                power_on_reset_tap,
  output logic                core_rst_tap,
  output logic                rx_locked_tap,
  output logic                desc_taken_tap,
  output logic                clear_start_tap,
  output logic                swap_pending_tap,
  output logic                active_copy_tap,
  output logic [31:0]         clear_pairs,
  output logic [1:0]          sram_error
);

  // SRAM BUSES
  logic [1:0][1:0]  sram_clk;
  logic [1:0][20:0] sram_addr;
  wire  [71:0]      sram0_dq, sram1_dq;
  logic [1:0]       sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n;
  logic [1:0][7:0]  sram_bw_n;
  logic [3:0]       part_error;
  wire              miso;

  // The netlist has no parameters, because its clear length is set at synthesis.
`ifdef NETLIST
  ddos_top dut (
`else
  ddos_top #(.CLEAR_PAIRS(CLEAR_PAIRS)) dut (
`endif
    .osc_clk_pin  (osc_clk),
    .reset_n_pin  (reset_n),
    .rx_clk_pin   (rx_clk),
    .rx_data_pin  (rx_data),
    .tx_clk_pin   (tx_clk),
    .tx_data_pin  (tx_data),
    .spi_sclk_pin (spi_sclk),
    .spi_cs_n_pin (spi_cs_n),
    .spi_mosi_pin (spi_mosi),
    .spi_miso_pin (miso),
    .irq_n_pin    (irq_n),
    .sram0_clk    (sram_clk[0]),
    .sram0_addr   (sram_addr[0]),
    .sram0_dq     (sram0_dq),
    .sram0_ce_n   (sram_ce_n[0]),
    .sram0_we_n   (sram_we_n[0]),
    .sram0_adv_ld (sram_adv_ld[0]),
    .sram0_bw_n   (sram_bw_n[0]),
    .sram0_oe_n   (sram_oe_n[0]),
    .sram1_clk    (sram_clk[1]),
    .sram1_addr   (sram_addr[1]),
    .sram1_dq     (sram1_dq),
    .sram1_ce_n   (sram_ce_n[1]),
    .sram1_we_n   (sram_we_n[1]),
    .sram1_adv_ld (sram_adv_ld[1]),
    .sram1_bw_n   (sram_bw_n[1]),
    .sram1_oe_n   (sram_oe_n[1])
  );

  // A released MISO reads as one, as with the board's pull-up.
  assign spi_miso = (miso === 1'b0) ? 1'b0 : 1'b1;

  // SRAM PARTS, two x36 per bank
  sram_part bank0_part0 (
    .clk    (sram_clk[0][0]),
    .addr   (sram_addr[0]),
    .dq     (sram0_dq[35:0]),
    .ce_n   (sram_ce_n[0]),
    .we_n   (sram_we_n[0]),
    .adv_ld (sram_adv_ld[0]),
    .bw_n   (sram_bw_n[0][3:0]),
    .oe_n   (sram_oe_n[0]),
    .error  (part_error[0])
  );

  sram_part bank0_part1 (
    .clk    (sram_clk[0][1]),
    .addr   (sram_addr[0]),
    .dq     (sram0_dq[71:36]),
    .ce_n   (sram_ce_n[0]),
    .we_n   (sram_we_n[0]),
    .adv_ld (sram_adv_ld[0]),
    .bw_n   (sram_bw_n[0][7:4]),
    .oe_n   (sram_oe_n[0]),
    .error  (part_error[1])
  );

  sram_part bank1_part0 (
    .clk    (sram_clk[1][0]),
    .addr   (sram_addr[1]),
    .dq     (sram1_dq[35:0]),
    .ce_n   (sram_ce_n[1]),
    .we_n   (sram_we_n[1]),
    .adv_ld (sram_adv_ld[1]),
    .bw_n   (sram_bw_n[1][3:0]),
    .oe_n   (sram_oe_n[1]),
    .error  (part_error[2])
  );

  sram_part bank1_part1 (
    .clk    (sram_clk[1][1]),
    .addr   (sram_addr[1]),
    .dq     (sram1_dq[71:36]),
    .ce_n   (sram_ce_n[1]),
    .we_n   (sram_we_n[1]),
    .adv_ld (sram_adv_ld[1]),
    .bw_n   (sram_bw_n[1][7:4]),
    .oe_n   (sram_oe_n[1]),
    .error  (part_error[3])
  );

  assign sram_error = {|part_error[3:2], |part_error[1:0]};

  assign clear_pairs = CLEAR_PAIRS;

  // MONITOR TAPS
  // The netlist keeps no internal names, so its bench sees the pins only.
`ifdef NETLIST
  assign core_clk_tap       = 1'b0;
  assign clearing_tap       = 1'b0;
  assign power_on_reset_tap = 1'b0;
  assign core_rst_tap       = 1'b0;
  assign rx_locked_tap      = 1'b0;
  assign desc_taken_tap     = 1'b0;
  assign clear_start_tap    = 1'b0;
  assign swap_pending_tap   = 1'b0;
  assign active_copy_tap    = 1'b0;
`else
  assign core_clk_tap       = dut.core_clk;
  assign clearing_tap       = dut.clearing;
  assign power_on_reset_tap = dut.power_on_reset;
  assign core_rst_tap       = dut.core_rst;
  assign rx_locked_tap      = dut.rx_locked;
  assign desc_taken_tap     = dut.desc_valid && dut.desc_ready;
  assign clear_start_tap    = |dut.clear_start;
  assign swap_pending_tap   = dut.swap_pending;
  assign active_copy_tap    = dut.active_copy;

  import "DPI-C" function void tb_op_accepted(input int bank, input int kind, input int bucket,
      input int fingerprint, input int now, input int tag, input int service, input int port,
      input int rate_limit, input int half_open_limit, input int new_action, input int rate_action,
      input int half_open_action, input int untracked_action);

  import "DPI-C" function void tb_descriptor_taken(input int tag, input int crc_ok);

  always @(posedge dut.core_clk)
    if (dut.desc_valid && dut.desc_ready)
      tb_descriptor_taken(int'(dut.desc.tag), int'(dut.desc_crc_ok));

  always @(posedge dut.core_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (dut.front.op_valid[bank] && dut.front.op_ready[bank]) begin
        tb_op_accepted(bank, int'(dut.front.op[bank].kind), int'(dut.front.op[bank].bucket),
            int'(dut.front.op[bank].fingerprint), int'(dut.front.op[bank].now), int'(dut.front.op[bank].tag),
            int'(dut.front.op[bank].service), int'(dut.front.op[bank].port),
            int'(dut.front.op[bank].rate_limit), int'(dut.front.op[bank].half_open_limit),
            int'(dut.front.op[bank].new_action), int'(dut.front.op[bank].rate_action),
            int'(dut.front.op[bank].half_open_action), int'(dut.front.op[bank].untracked_action));
      end
    end
  end

`endif

  // SRAM CONTENTS
  export "DPI-C" function tb_sram_peek;

  function automatic void tb_sram_peek(input int bank, input int address, output longint low, output int high);
    logic [71:0] word;
    if (bank == 0) word = {bank0_part1.peek(address), bank0_part0.peek(address)};
    else           word = {bank1_part1.peek(address), bank1_part0.peek(address)};
    low  = longint'(word[63:0]);
    high = int'(word[71:64]);
  endfunction

  // FAULTS FORCED INSIDE THE DESIGN
`ifndef NETLIST

  // The SPI port cannot place a core reset within the few cycles between a
  // swap request and the swap, so the directed case forces the reset request
  // of the register file instead. The force is applied and released on
  // falling edges, so exactly one rising edge sees it.
  logic reset_forced = 1'b0;

  always @(negedge dut.core_clk) begin
    if (reset_forced) begin
      release dut.core_soft_reset;
      reset_forced = 1'b0;
    end else if (reset_on_swap && dut.swap_request) begin
      force dut.core_soft_reset = 1'b1;
      reset_forced = 1'b1;
    end
  end

  // A lock loss of PLL B cannot be made at the pins either, because both PLLs
  // take the oscillator.
  always @(pll_b_unlock)
    if (pll_b_unlock) force dut.pll_b_locked = 1'b0;
    else              release dut.pll_b_locked;
`endif

endmodule
