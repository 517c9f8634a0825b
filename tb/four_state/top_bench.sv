// Whole device with its SRAM parts, watched for unknown control outputs after each reset.
`timescale 1ns / 1ps

module top_bench
  import ddos_pkg::*;
#(
  parameter int CLEAR_PAIRS = 256,
  parameter int PART_BITS   = 12      // address bits wired to the parts
);

  localparam realtime OSC_PERIOD  = 40.0;
  localparam realtime RX_PERIOD   = 1000.0 / 240.0;
  localparam realtime SCLK_PERIOD = 100.0;
  localparam realtime SETTLE      = 0.001;

  // PLUSARGS
  // +plant=x leaves the verdict link scrambler state unknown after reset.
  logic plant_x = 1'b0;

  initial begin
    plant_x = $test$plusargs("plant=x");
    $timeformat(-9, 1, " ns", 0);
  end

  // DEVICE AND PARTS
  logic                osc_clk = 1'b0;
  logic                reset_n = 1'b0;
  logic                rx_clk = 1'b0;
  logic [RX_LANES-1:0] rx_data = '0;
  logic                tx_clk;
  logic [TX_LANES-1:0] tx_data;
  logic                spi_sclk = 1'b0;
  logic                spi_cs_n = 1'b0;
  logic                spi_mosi = 1'b0;
  wire                 spi_miso;
  logic                irq_n;

  logic [1:0][1:0]  sram_clk;
  logic [1:0][20:0] sram_addr;
  wire  [71:0]      sram0_dq, sram1_dq;
  logic [1:0]       sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n;
  logic [1:0][7:0]  sram_bw_n;
  logic [3:0]       part_error;

  ddos_top #(.CLEAR_PAIRS(CLEAR_PAIRS)) dut (
    .osc_clk_pin  (osc_clk),
    .reset_n_pin  (reset_n),
    .rx_clk_pin   (rx_clk),
    .rx_data_pin  (rx_data),
    .tx_clk_pin   (tx_clk),
    .tx_data_pin  (tx_data),
    .spi_sclk_pin (spi_sclk),
    .spi_cs_n_pin (spi_cs_n),
    .spi_mosi_pin (spi_mosi),
    .spi_miso_pin (spi_miso),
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

  sram_part #(.ADDRESS_BITS(PART_BITS), .SEED(11)) bank0_part0 (
    .clk    (sram_clk[0][0]),
    .addr   (sram_addr[0][PART_BITS-1:0]),
    .dq     (sram0_dq[35:0]),
    .ce_n   (sram_ce_n[0]),
    .we_n   (sram_we_n[0]),
    .adv_ld (sram_adv_ld[0]),
    .bw_n   (sram_bw_n[0][3:0]),
    .oe_n   (sram_oe_n[0]),
    .error  (part_error[0])
  );

  sram_part #(.ADDRESS_BITS(PART_BITS), .SEED(12)) bank0_part1 (
    .clk    (sram_clk[0][1]),
    .addr   (sram_addr[0][PART_BITS-1:0]),
    .dq     (sram0_dq[71:36]),
    .ce_n   (sram_ce_n[0]),
    .we_n   (sram_we_n[0]),
    .adv_ld (sram_adv_ld[0]),
    .bw_n   (sram_bw_n[0][7:4]),
    .oe_n   (sram_oe_n[0]),
    .error  (part_error[1])
  );

  sram_part #(.ADDRESS_BITS(PART_BITS), .SEED(23)) bank1_part0 (
    .clk    (sram_clk[1][0]),
    .addr   (sram_addr[1][PART_BITS-1:0]),
    .dq     (sram1_dq[35:0]),
    .ce_n   (sram_ce_n[1]),
    .we_n   (sram_we_n[1]),
    .adv_ld (sram_adv_ld[1]),
    .bw_n   (sram_bw_n[1][3:0]),
    .oe_n   (sram_oe_n[1]),
    .error  (part_error[2])
  );

  sram_part #(.ADDRESS_BITS(PART_BITS), .SEED(24)) bank1_part1 (
    .clk    (sram_clk[1][1]),
    .addr   (sram_addr[1][PART_BITS-1:0]),
    .dq     (sram1_dq[71:36]),
    .ce_n   (sram_ce_n[1]),
    .we_n   (sram_we_n[1]),
    .adv_ld (sram_adv_ld[1]),
    .bw_n   (sram_bw_n[1][7:4]),
    .oe_n   (sram_oe_n[1]),
    .error  (part_error[3])
  );

  // CLOCKS
  // The descriptor link clock runs with every lane at zero, so the receiver
  // searches for frames and never locks.
  always #(OSC_PERIOD / 2) osc_clk = ~osc_clk;
  always #(RX_PERIOD / 2) rx_clk = ~rx_clk;

  // CONTROL OUTPUT WATCH
  // A value is judged once it has been stable for a picosecond, so a zero-time
  // glitch between two known levels is not counted.
  logic armed = 1'b0;
  int   unknowns = 0;

  task automatic report_unknown(string name, string value);
    unknowns++;
    $error("top_bench: %s unknown at %0t: %s", name, $realtime, value);
    if (unknowns == 20)
      $fatal(1, "top_bench: FAIL, run stopped at 20 unknown control outputs");
  endtask

  logic [25:0] sram_controls;
  logic [4:0]  link_outputs;

  assign sram_controls = {sram_clk, sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_bw_n};
  assign link_outputs = {tx_clk, tx_data};

  always @(sram_controls, armed) begin
    #(SETTLE);
    if (armed && $isunknown(sram_controls))
      report_unknown("SRAM control {clk, ce_n, we_n, adv_ld, oe_n, bw_n}", $sformatf("%b", sram_controls));
  end

  always @(link_outputs, armed) begin
    #(SETTLE);
    if (armed && $isunknown(link_outputs))
      report_unknown("verdict link {clk, data}", $sformatf("%b", link_outputs));
  end

  always @(irq_n, armed) begin
    #(SETTLE);
    if (armed && $isunknown(irq_n))
      report_unknown("irq_n", $sformatf("%b", irq_n));
  end

  // The address only needs a level while the bank is selected.
  for (genvar bank = 0; bank < 2; bank++) begin : g_address
    always @(posedge sram_clk[bank][0])
      if (armed && sram_ce_n[bank] === 1'b0 && $isunknown(sram_addr[bank]))
        report_unknown($sformatf("SRAM bank %0d address while selected", bank), $sformatf("%h", sram_addr[bank]));
  end

  // The CPU samples MISO on the rising SCLK edge.
  always @(posedge spi_sclk)
    if (armed && !spi_cs_n && $isunknown(spi_miso))
      report_unknown("spi_miso while selected", $sformatf("%b", spi_miso));

  // SPI MASTER, mode 0
  // Byte 0 of a transfer sits in bits 127:120.
  task automatic spi_transfer(input int length, input logic [127:0] mosi_bits,
                              output logic [127:0] miso_bits);
    miso_bits = '0;
    spi_cs_n = 1'b0;
    #(SCLK_PERIOD / 4);
    for (int position = 127; position > 127 - 8 * length; position--) begin
      spi_mosi = mosi_bits[position];
      #(SCLK_PERIOD / 2);
      miso_bits[position] = spi_miso;
      spi_sclk = 1'b1;
      #(SCLK_PERIOD / 2);
      spi_sclk = 1'b0;
    end
    #(SCLK_PERIOD / 4);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SCLK_PERIOD);
  endtask

  task automatic spi_write(input logic [23:0] address, input logic [31:0] data);
    logic [127:0] miso_bits;
    spi_transfer(8, {8'h02, address, data, 64'h0}, miso_bits);
  endtask

  task automatic spi_write_pair(input logic [23:0] address, input logic [63:0] data);
    logic [127:0] miso_bits;
    spi_transfer(12, {8'h02, address, data[31:0], data[63:32], 32'h0}, miso_bits);
  endtask

  task automatic spi_read(input logic [23:0] address, output logic [31:0] data);
    logic [127:0] miso_bits;
    spi_transfer(9, {8'h0B, address, 96'h0}, miso_bits);
    data = miso_bits[87:56];
  endtask

  task automatic wait_ready(string after);
    logic [127:0] miso_bits;
    for (int poll = 0; poll < 2000; poll++) begin
      spi_transfer(1, 128'h0, miso_bits);
      if (miso_bits[127:120] === 8'hA0)
        return;
    end
    $fatal(1, "top_bench: FAIL, status byte never read 0xA0 after %s", after);
  endtask

  // REGISTERS
  localparam logic [23:0] ADDR_ID      = 24'h000000;
  localparam logic [23:0] ADDR_STATUS  = 24'h000002;   // bit 1 swap pending
  localparam logic [23:0] ADDR_CONTROL = 24'h000003;   // bit 0 rx, 1 tx, 2 core reset
  localparam logic [23:0] ADDR_SWAP    = 24'h00000D;
  localparam logic [23:0] ADDR_POLICY  = 24'h010000;   // service s at 2s and 2s + 1
  localparam logic [31:0] ID_VALUE     = 32'h53594E46;

  // DESCRIPTORS
  // The descriptors go straight onto the receiver's output, because the bench
  // has no link encoder. Each is a SYN from its own source to service 0,
  // which takes the lookup path once its policy is loaded.
  int descriptors_sent = 0;
  int verdicts = 0;
  int unknown_verdicts = 0;
  int engine_ops = 0;

  always @(posedge dut.core_clk)
    for (int bank = 0; bank < 2; bank++)
      if (dut.front.op_valid[bank] === 1'b1 && dut.front.op_ready[bank] === 1'b1)
        engine_ops++;

  always @(posedge dut.core_clk)
    if (dut.out_valid === 1'b1 && dut.out_ready === 1'b1) begin
      verdicts++;
      if ($isunknown(dut.out_verdict)) begin
        unknown_verdicts++;
        $error("top_bench: verdict with unknown bits %b", dut.out_verdict);
      end
    end

  descriptor_t injected = '0;

  task automatic send_descriptors(int count);
    for (int index = 0; index < count; index++) begin
      @(negedge dut.core_clk);
      injected = '0;
      injected.source = {32'h0, 32'hC633_6400 + 32'(descriptors_sent)};
      injected.flags[FLAG_SYN] = 1'b1;
      injected.port = 8'(index);
      injected.tag = 32'(descriptors_sent);
      force dut.front.desc = injected;
      force dut.front.desc_stamp = dut.stamp_now;
      force dut.front.desc_crc_ok = 1'b1;
      force dut.front.desc_valid = 1'b1;
      do
        @(posedge dut.core_clk);
      while (dut.front.desc_ready !== 1'b1);
      descriptors_sent++;
    end
    @(negedge dut.core_clk);
    release dut.front.desc_valid;
    release dut.front.desc_crc_ok;
    release dut.front.desc_stamp;
    release dut.front.desc;
    #(5_000.0);
  endtask

  task automatic load_policy();
    logic [31:0] status;
    spi_write_pair(ADDR_POLICY, 64'(DEFAULT_POLICY_RESET));
    spi_write(ADDR_SWAP, 32'h1);
    for (int poll = 0; poll < 200; poll++) begin
      spi_read(ADDR_STATUS, status);
      if (status[1] === 1'b0)
        return;
    end
    $fatal(1, "top_bench: FAIL, policy swap did not finish");
  endtask

  // PART FLAGS
  // The parts flag CE_n unknown at the first edges, before core_clk has
  // loaded the controller's issue register, which has no reset. On the board
  // that register starts at zero. Flags are therefore counted from the
  // release of the power-on reset.
  int flags_at_arm = 0;

  function automatic int part_flags();
    return bank0_part0.errors + bank0_part1.errors + bank1_part0.errors + bank1_part1.errors;
  endfunction

  task automatic check_parts(string after);
    if (part_flags() != flags_at_arm)
      $error("top_bench: %0d SRAM part flags by the end of %s", part_flags() - flags_at_arm, after);
  endtask

  // RESET WATCH
  // Each soft reset must be seen to assert and release inside the device, so
  // a write that misses its register cannot pass as a clean reset.
  localparam int RX = 0;
  localparam int TX = 1;
  localparam int CORE = 2;

  int soft_resets [3] = '{0, 0, 0};
  int releases [3] = '{0, 0, 0};

  always @(posedge dut.rx_soft_reset)   soft_resets[RX]++;
  always @(posedge dut.tx_soft_reset)   soft_resets[TX]++;
  always @(posedge dut.core_soft_reset) soft_resets[CORE]++;
  always @(negedge dut.receiver.rx_rst)    releases[RX]++;
  always @(negedge dut.transmitter.tx_rst) releases[TX]++;
  always @(negedge dut.front.rst)          releases[CORE]++;

  task automatic soft_reset(int domain, string name);
    int previous;
    previous = releases[domain];
    spi_write(ADDR_CONTROL, 32'(1 << domain));
    for (int waited = 0; releases[domain] == previous; waited++) begin
      if (waited == 200)
        $fatal(1, "top_bench: FAIL, %s not released within 20 us", name);
      #(100.0);
    end
    wait_ready(name);
    send_descriptors(16);
    check_parts(name);
  endtask

  // PLANTED UNKNOWN
  // The force holds through the tx domain reset and ends just after its
  // release, so the register keeps X as if it had no reset.
  initial begin
    #1;
    if (plant_x) begin
      force dut.transmitter.framer.state = 'x;
      wait (dut.transmitter.framer.rst === 1'b1);
      wait (dut.transmitter.framer.rst === 1'b0);
      @(posedge dut.transmitter.framer.clk);
      #(SETTLE) release dut.transmitter.framer.state;
    end
  end

  // SEQUENCE
  initial begin
    logic [31:0] id;

    // chip select must rise after time zero to clear the SPI port
    #1 spi_cs_n = 1'b1;

    #(1000.0);
    reset_n = 1'b1;
    fork
      wait (dut.power_on_reset === 1'b1);
      #(20_000.0) $fatal(1, "top_bench: FAIL, power-on reset never asserted");
    join_any
    disable fork;
    fork
      wait (dut.power_on_reset === 1'b0 && dut.front.rst === 1'b0);
      #(400_000.0) $fatal(1, "top_bench: FAIL, power-on reset never released");
    join_any
    disable fork;

    @(posedge dut.core_clk);
    armed = 1'b1;
    flags_at_arm = part_flags();
    $display("top_bench: power-on reset released at %0t, %0d part flags before it", $realtime,
             flags_at_arm);

    wait_ready("power-on");
    spi_read(ADDR_ID, id);
    if (id !== ID_VALUE)
      $fatal(1, "top_bench: FAIL, ID read %h", id);
    load_policy();
    send_descriptors(16);
    check_parts("power-on");

    soft_reset(RX, "rx reset");
    soft_reset(TX, "tx reset");
    soft_reset(CORE, "core reset");
    spi_read(ADDR_ID, id);
    if (id !== ID_VALUE)
      $fatal(1, "top_bench: FAIL, ID read %h after the core reset", id);

    $display("top_bench: soft resets seen: rx %0d, tx %0d, core %0d; unknown control outputs %0d; part flags %0d",
             soft_resets[RX], soft_resets[TX], soft_resets[CORE], unknowns, part_flags() - flags_at_arm);
    $display("top_bench: %0d descriptors, %0d engine ops, %0d verdicts, %0d with unknown bits",
             descriptors_sent, engine_ops, verdicts, unknown_verdicts);
    if (soft_resets[RX] != 1 || soft_resets[TX] != 1 || soft_resets[CORE] != 1)
      $fatal(1, "top_bench: FAIL, a soft reset was not seen");
    if (verdicts != descriptors_sent)
      $fatal(1, "top_bench: FAIL, %0d verdicts for %0d descriptors", verdicts, descriptors_sent);
    if (unknowns != 0 || unknown_verdicts != 0 || part_flags() != flags_at_arm)
      $fatal(1, "top_bench: FAIL, plant_x %b", plant_x);
    $display("top_bench: PASS, plant_x %b", plant_x);
    $finish;
  end

endmodule
