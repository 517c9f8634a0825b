// One SRAM controller with its two parts, driven with random back-to-back command pairs.
`timescale 1ns / 1ps

module sram_bench_bank
  import ddos_pkg::*;
#(
  parameter int SEED        = 1,
  parameter int WINDOW_BITS = 8,      // words in use, from address 0
  parameter int PART_BITS   = 12,     // address bits wired to the parts
  parameter int PLANT_AFTER = 40      // write pairs before a planted fault
) (
  input  logic clk,
  input  logic mem_clk,
  input  logic rst,
  input  logic run,
  input  int   commands,
  input  logic plant_undriven,        // drivers stay off for one write pair
  input  logic plant_turnaround,      // one read pair right after a write pair
  output logic done,
  output logic part_error,
  output int   mismatches,
  output int   reads_checked,
  output int   writes_issued
);

  localparam int WINDOW = 1 << WINDOW_BITS;
  localparam int READ_LATENCY = 6;
  localparam int TRACK = 16;

  // CONTROLLER AND PARTS
  logic                              cmd_valid = 1'b0;
  logic                              cmd_write = 1'b0;
  logic [1:0]                        cmd_beats = 2'b00;
  logic [1:0][WORD_ADDRESS_BITS-1:0] cmd_addr = '0;
  logic [1:0][71:0]                  cmd_wdata = '0;
  logic                              ready;
  logic                              rd_valid;
  logic [1:0][71:0]                  rd_data;

  logic [1:0]  sram_clk;
  logic [20:0] sram_addr;
  wire  [71:0] sram_dq;
  logic        sram_ce_n;
  logic        sram_we_n;
  logic        sram_adv_ld;
  logic [7:0]  sram_bw_n;
  logic        sram_oe_n;
  logic [1:0]  flags;

  sram_ctrl controller (
    .clk         (clk),
    .mem_clk     (mem_clk),
    .rst         (rst),
    .ready_rst   (rst),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_beats   (cmd_beats),
    .addr        (cmd_addr),
    .wdata       (cmd_wdata),
    .ready       (ready),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .sram_clk    (sram_clk),
    .sram_addr   (sram_addr),
    .sram_dq     (sram_dq),
    .sram_ce_n   (sram_ce_n),
    .sram_we_n   (sram_we_n),
    .sram_adv_ld (sram_adv_ld),
    .sram_bw_n   (sram_bw_n),
    .sram_oe_n   (sram_oe_n)
  );

  sram_part #(.ADDRESS_BITS(PART_BITS), .SEED(SEED)) part0 (
    .clk    (sram_clk[0]),
    .addr   (sram_addr[PART_BITS-1:0]),
    .dq     (sram_dq[35:0]),
    .ce_n   (sram_ce_n),
    .we_n   (sram_we_n),
    .adv_ld (sram_adv_ld),
    .bw_n   (sram_bw_n[3:0]),
    .oe_n   (sram_oe_n),
    .error  (flags[0])
  );

  sram_part #(.ADDRESS_BITS(PART_BITS), .SEED(SEED + 1)) part1 (
    .clk    (sram_clk[1]),
    .addr   (sram_addr[PART_BITS-1:0]),
    .dq     (sram_dq[71:36]),
    .ce_n   (sram_ce_n),
    .we_n   (sram_we_n),
    .adv_ld (sram_adv_ld),
    .bw_n   (sram_bw_n[7:4]),
    .oe_n   (sram_oe_n),
    .error  (flags[1])
  );

  assign part_error = |flags;

  // SHADOW OF THE WINDOW
  logic [71:0] shadow [WINDOW];
  integer      random_state = SEED;

  function automatic logic [71:0] random_word();
    return {8'($random(random_state)), 32'($random(random_state)), 32'($random(random_state))};
  endfunction

  function automatic logic [WORD_ADDRESS_BITS-1:0] random_address();
    return WORD_ADDRESS_BITS'($unsigned($random(random_state)) % WINDOW);
  endfunction

  // The parts fill themselves at time zero, so the window is written over
  // a step later.
  initial begin
    #1;
    for (int word = 0; word < WINDOW; word++) begin
      shadow[word] = random_word();
      part0.poke(word, shadow[word][35:0]);
      part1.poke(word, shadow[word][71:36]);
    end
  end

  // COMMAND STREAM
  // Reads come in pairs of adjacent ways and writes in pairs or alone with
  // the second beat deselected, a command in every cycle, also under reset,
  // so the first cycle after a reset carries one. A read due right
  // after a write gives way to an idle cycle, as in the engine, unless the
  // turnaround fault is planted. Writes are more frequent than in lookups
  // (one beat to four read beats) to load the bus with direction changes.
  int unsigned cycle = 0;
  int          issued = 0;
  int          write_pairs = 0;
  int unsigned first_cycle = 0;
  int unsigned last_cycle = 0;
  logic        planted = 1'b0;

  logic [1:0][WORD_ADDRESS_BITS-1:0] expect_addr [TRACK];
  logic [1:0][71:0]                  expect_data [TRACK];
  int unsigned                       expect_cycle [TRACK];
  int                                expect_head = 0;
  int                                expect_tail = 0;

  initial begin
    done = 1'b0;
    mismatches = 0;
    reads_checked = 0;
    writes_issued = 0;
  end

  always @(posedge clk) begin
    int choice;
    logic last_write;
    logic turnaround;
    logic [WORD_ADDRESS_BITS-1:0] base;

    cycle <= cycle + 1;

    // accepted at this edge
    last_write = 1'b0;
    if (cmd_valid && ready === 1'b1) begin
      if (cmd_write) begin
        for (int beat = 0; beat < 2; beat++)
          if (cmd_beats[beat])
            shadow[cmd_addr[beat]] = cmd_wdata[beat];
        writes_issued <= writes_issued + 1;
        if (&cmd_beats)
          write_pairs <= write_pairs + 1;
        last_write = 1'b1;
      end else begin
        expect_addr[expect_tail % TRACK] = cmd_addr;
        expect_data[expect_tail % TRACK][0] = shadow[cmd_addr[0]];
        expect_data[expect_tail % TRACK][1] = shadow[cmd_addr[1]];
        expect_cycle[expect_tail % TRACK] = cycle + READ_LATENCY;
        expect_tail = expect_tail + 1;
      end
      issued <= issued + 1;
      if (issued == 0)
        first_cycle <= cycle;
      last_cycle <= cycle;
    end

    // planted undriven write pair
    // The release comes on the falling edge, and the flop keeps the forced
    // zero until the next rising edge, so one tristate sample sees it.
    if (plant_undriven && !planted && last_write && &cmd_beats && write_pairs == PLANT_AFTER) begin
      planted <= 1'b1;
      fork
        begin
          @(posedge clk);
          #1 force controller.write_drive = 1'b0;
          @(negedge clk);
          release controller.write_drive;
        end
      join_none
    end

    // next command
    choice = $unsigned($random(random_state)) % 16;
    turnaround = last_write && choice < 11;
    if (plant_turnaround && !planted && last_write && &cmd_beats && write_pairs == PLANT_AFTER) begin
      planted <= 1'b1;
      choice = 0;
      turnaround = 1'b0;
    end

    cmd_valid <= 1'b0;
    cmd_write <= 1'b0;
    cmd_beats <= 2'b00;
    if (run && issued < commands && !turnaround) begin
      if (choice < 11) begin
        base = random_address() & ~WORD_ADDRESS_BITS'(1);
        cmd_valid <= 1'b1;
        cmd_beats <= 2'b11;
        cmd_addr <= {base | WORD_ADDRESS_BITS'(1), base};
      end else begin
        base = random_address();
        cmd_valid <= 1'b1;
        cmd_write <= 1'b1;
        cmd_beats <= choice < 15 ? 2'b11 : 2'b01;
        cmd_addr <= {WORD_ADDRESS_BITS'((base + 1 + $unsigned($random(random_state)) % (WINDOW - 1)) % WINDOW),
                     base};
        cmd_wdata <= {random_word(), random_word()};
      end
    end
  end

  // READ CHECK
  // A reset clears the read return pipeline, so reads still outstanding are
  // dropped. rd_valid is unknown until the first edge under reset.
  always @(posedge clk) begin
    int slot;
    slot = expect_head % TRACK;
    if (rst) begin
      expect_head = expect_tail;
    end else if (rd_valid !== 1'b0) begin
      if (expect_head == expect_tail) begin
        mismatches = mismatches + 1;
        $error("%m: rd_valid %b with no read outstanding at cycle %0d", rd_valid, cycle);
      end else begin
        if (cycle != expect_cycle[slot]) begin
          mismatches = mismatches + 1;
          $error("%m: read returned at cycle %0d, due at %0d", cycle, expect_cycle[slot]);
        end
        for (int beat = 0; beat < 2; beat++)
          if (rd_data[beat] !== expect_data[slot][beat]) begin
            mismatches = mismatches + 1;
            if (mismatches < 10)
              $error("%m: address %h read %h, written %h", expect_addr[slot][beat],
                     rd_data[beat], expect_data[slot][beat]);
          end
        expect_head = expect_head + 1;
        reads_checked <= reads_checked + 1;
      end
    end else if (expect_head != expect_tail && cycle > expect_cycle[slot]) begin
      mismatches = mismatches + 1;
      $error("%m: read due at cycle %0d never returned", expect_cycle[slot]);
      expect_head = expect_head + 1;
    end
  end

  // FINAL CONTENTS
  initial begin
    wait (issued >= commands);
    repeat (2 * READ_LATENCY) @(posedge clk);
    for (int word = 0; word < WINDOW; word++)
      if ({part1.peek(word), part0.peek(word)} !== shadow[word]) begin
        mismatches = mismatches + 1;
        if (mismatches < 10)
          $error("%m: word %h holds %h, written %h", word, {part1.peek(word), part0.peek(word)},
                 shadow[word]);
      end
    $display("sram_bench: %m issued %0d commands in %0d cycles, %0d write pairs", commands,
             last_cycle - first_cycle + 1, write_pairs);
    done = 1'b1;
  end

endmodule
