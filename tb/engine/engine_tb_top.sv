// Bucket engine with its SRAM controller and parts, or with a behavioral memory.
`timescale 1ns / 1ps

module engine_tb_top
  import ddos_pkg::*;
#(
  parameter int CLEAR_PAIRS = 1 << 20
) (
  input  logic                          core_clk,
  input  logic                          mem_clk,
  input  logic                          rst,

  // OPS
  input  logic                          op_valid,
  output logic                          op_ready,
  input  logic [2:0]                    op_kind,
  input  logic [18:0]                   op_bucket,
  input  logic [27:0]                   op_fingerprint,
  input  logic [9:0]                    op_now,
  input  logic [31:0]                   op_tag,
  input  logic [12:0]                   op_service,
  input  logic [7:0]                    op_port,
  input  logic [11:0]                   op_rate_limit,
  input  logic [7:0]                    op_half_open_limit,
  input  logic [7:0]                    op_actions,        // new, rate, half-open, untracked from the top

  // VERDICTS
  output logic                          verdict_valid,
  input  logic                          verdict_ready,
  output logic [31:0]                   verdict_tag,
  output logic [1:0]                    verdict_code,
  output logic [5:0]                    verdict_reason,
  output logic [12:0]                   verdict_service,
  output logic [7:0]                    verdict_port,
  output logic                          op_done,
  output logic                          age_written,

  input  logic                          clear_start,
  input  logic                          mem_hold,          // engine sees mem_ready low
  output logic                          clear_busy,
  output logic                          idle,
  output logic [STATS-1:0]              stats,

  // SOURCE OP RESULT
  output logic                          source_done,
  output logic                          source_hit,
  output logic [1:0]                    source_way,
  output logic [71:0]                   source_entry,
  output logic [11:0]                   source_rate,
  output logic [7:0]                    source_half_open,
  output logic [18:0]                   source_bucket,
  output logic [9:0]                    source_now,
  output logic                          source_written,

  // COMMAND TAP
  output logic                          tap_valid,
  output logic                          tap_write,
  output logic [1:0]                    tap_beats,
  output logic [WORD_ADDRESS_BITS-1:0]  tap_addr0,
  output logic [WORD_ADDRESS_BITS-1:0]  tap_addr1,
  output logic [71:0]                   tap_wdata0,
  output logic [71:0]                   tap_wdata1,
  output logic                          tap_ready,
  output logic                          tap_rd_valid,

  output logic [1:0]                    memory_error,
  output logic [5:0]                    issue_probe,      // issue stage as seen inside the engine
  output logic [4:0]                    entries_valid     // in-flight entries held by the engine
);

  op_t      op;
  verdict_t verdict;

  assign op = '{
    kind:             op_kind_t'(op_kind),
    bucket:           op_bucket,
    fingerprint:      op_fingerprint,
    now:              op_now,
    tag:              op_tag,
    service:          op_service,
    port:             op_port,
    rate_limit:       op_rate_limit,
    half_open_limit:  op_half_open_limit,
    new_action:       op_actions[7:6],
    rate_action:      op_actions[5:4],
    half_open_action: op_actions[3:2],
    untracked_action: op_actions[1:0]
  };

  assign verdict_tag     = verdict.tag;
  assign verdict_code    = verdict.code;
  assign verdict_reason  = verdict.reason;
  assign verdict_service = verdict.service;
  assign verdict_port    = verdict.port;

  // ENGINE
  logic                                  mem_cmd_valid;
  logic                                  mem_cmd_write;
  logic [1:0]                            mem_cmd_beats;
  logic [1:0][WORD_ADDRESS_BITS-1:0]     mem_addr;
  logic [1:0][71:0]                      mem_wdata;
  logic                                  mem_ready;
  logic                                  mem_rd_valid;
  logic [1:0][71:0]                      mem_rd_data;

  // mem_hold stops only the engine choosing commands. A command it chose in
  // the cycle before is still taken, as the engine expects of mem_ready.
  bucket_engine #(.BANK(0), .CLEAR_PAIRS(CLEAR_PAIRS)) engine (
    .clk           (core_clk),
    .rst           (rst),
    .port_rst      (rst),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .op            (op),
    .verdict_valid (verdict_valid),
    .verdict_ready (verdict_ready),
    .verdict       (verdict),
    .op_done       (op_done),
    .age_written   (age_written),
    .clear_start   (clear_start),
    .clear_busy    (clear_busy),
    .idle          (idle),
    .mem_cmd_valid (mem_cmd_valid),
    .mem_cmd_write (mem_cmd_write),
    .mem_cmd_beats (mem_cmd_beats),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_ready     (mem_ready && !mem_hold),
    .mem_rd_valid  (mem_rd_valid),
    .mem_rd_data   (mem_rd_data),
    .stats         (stats),
    .source_done      (source_done),
    .source_hit       (source_hit),
    .source_way       (source_way),
    .source_entry     (source_entry),
    .source_rate      (source_rate),
    .source_half_open (source_half_open),
    .source_bucket    (source_bucket),
    .source_now       (source_now),
    .source_written   (source_written)
  );

  assign tap_valid    = mem_cmd_valid;
  assign tap_write    = mem_cmd_write;
  assign tap_beats    = mem_cmd_beats;
  assign tap_addr0    = mem_addr[0];
  assign tap_addr1    = mem_addr[1];
  assign tap_wdata0   = mem_wdata[0];
  assign tap_wdata1   = mem_wdata[1];
  assign tap_ready    = mem_ready;
  assign tap_rd_valid = mem_rd_valid;

  // ISSUE STAGE PROBE
  assign issue_probe = {
    mem_cmd_valid && mem_cmd_write,                                                           // 5 write presented
    engine.write_due,                                                                         // 4 write chosen
    engine.op_pop,                                                                            // 3 head op moves on
    engine.op_head_valid && engine.issue_valid && engine.op_head.bucket == engine.issue_op.bucket, // 2 head on its bucket
    engine.allocate,                                                                          // 1 miss allocates
    engine.issue_valid && !engine.issue_joins && !engine.allocate                             // 0 miss waits
  };

  assign entries_valid = 5'($countones(engine.entry_valid));

  // TABLE ACCESS FROM C++
  export "DPI-C" function engine_tb_peek;
  export "DPI-C" function engine_tb_clear_pairs;
  export "DPI-C" function engine_tb_behavioral;

  function automatic int engine_tb_clear_pairs();
    return CLEAR_PAIRS;
  endfunction

`ifdef ENGINE_TB_BEHAVIORAL
  function automatic int engine_tb_behavioral();
    return 1;
  endfunction
`else
  function automatic int engine_tb_behavioral();
    return 0;
  endfunction
`endif

`ifdef ENGINE_TB_BEHAVIORAL
  engine_tb_memory memory (
    .clk       (core_clk),
    .rst       (rst),
    .cmd_valid (mem_cmd_valid),
    .cmd_write (mem_cmd_write),
    .cmd_beats (mem_cmd_beats),
    .addr      (mem_addr),
    .wdata     (mem_wdata),
    .ready     (mem_ready),
    .rd_valid  (mem_rd_valid),
    .rd_data   (mem_rd_data),
    .error     (memory_error[0])
  );
  assign memory_error[1] = 1'b0;
`else
  logic [1:0]  sram_clk;
  logic [20:0] sram_addr;
  wire  [71:0] sram_dq;
  logic        sram_ce_n;
  logic        sram_we_n;
  logic        sram_adv_ld;
  logic [7:0]  sram_bw_n;
  logic        sram_oe_n;

  sram_ctrl controller (
    .clk         (core_clk),
    .mem_clk     (mem_clk),
    .rst         (rst),
    .ready_rst   (rst),
    .cmd_valid   (mem_cmd_valid),
    .cmd_write   (mem_cmd_write),
    .cmd_beats   (mem_cmd_beats),
    .addr        (mem_addr),
    .wdata       (mem_wdata),
    .ready       (mem_ready),
    .rd_valid    (mem_rd_valid),
    .rd_data     (mem_rd_data),
    .sram_clk    (sram_clk),
    .sram_addr   (sram_addr),
    .sram_dq     (sram_dq),
    .sram_ce_n   (sram_ce_n),
    .sram_we_n   (sram_we_n),
    .sram_adv_ld (sram_adv_ld),
    .sram_bw_n   (sram_bw_n),
    .sram_oe_n   (sram_oe_n)
  );

  sram_part #(.SEED(11)) part0 (
    .clk    (sram_clk[0]),
    .addr   (sram_addr),
    .dq     (sram_dq[35:0]),
    .ce_n   (sram_ce_n),
    .we_n   (sram_we_n),
    .adv_ld (sram_adv_ld),
    .bw_n   (sram_bw_n[3:0]),
    .oe_n   (sram_oe_n),
    .error  (memory_error[0])
  );

  sram_part #(.SEED(23)) part1 (
    .clk    (sram_clk[1]),
    .addr   (sram_addr),
    .dq     (sram_dq[71:36]),
    .ce_n   (sram_ce_n),
    .we_n   (sram_we_n),
    .adv_ld (sram_adv_ld),
    .bw_n   (sram_bw_n[7:4]),
    .oe_n   (sram_oe_n),
    .error  (memory_error[1])
  );
`endif

  // Returns bits 71:64 in the top byte of high and bits 63:0 in low.
  function automatic void engine_tb_peek(input int address, output int high, output longint low);
    logic [71:0] word;
`ifdef ENGINE_TB_BEHAVIORAL
    word = memory.peek(address);
`else
    word = {part1.peek(address), part0.peek(address)};
`endif
    high = int'(word[71:64]);
    low  = longint'(word[63:0]);
  endfunction

endmodule
