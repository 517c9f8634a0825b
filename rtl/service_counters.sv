// Per-service verdict counters and per-port cookie handshake counts in EBR, with a read-modify-write pipeline.
module service_counters (
  input  logic        clk,
  input  logic        rst,

  // ONE SLOT PER CYCLE, either a verdict count or a CPU access
  input  logic        slot_valid,
  input  logic        slot_access,       // CPU access instead of a count
  input  logic        slot_write,        // CPU access sets the counter to slot_wdata
  input  logic [12:0] slot_service,
  input  logic [1:0]  slot_code,         // 3 selects no counter
  input  logic [7:0]  slot_port,
  input  logic        slot_cookie,       // verdict of a cookie handshake
  input  logic        slot_port_access,  // CPU access to the port count instead of a counter
  input  logic [31:0] slot_wdata,

  output logic        access_done,
  output logic [31:0] access_rdata
);

  typedef struct packed {
    logic        valid;
    logic        access;
    logic        write;
    logic [12:0] service;
    logic [1:0]  code;
    logic [7:0]  port;
    logic        cookie;
    logic        port_access;
    logic [31:0] wdata;
  } slot_t;

  // The pipeline forwards every result that has not yet been written back, so the EBR
  // collision check is not needed. Without the attribute Yosys adds bypass logic.
  (* no_rw_check *) logic [95:0] words [8192];
  (* no_rw_check *) logic [31:0] port_words [256];

`ifndef SYNTHESIS
  // Simulation starts from the all-zero contents that configuration gives the EBRs.
  initial for (int i = 0; i < 8192; i++) words[i] = '0;
  initial for (int i = 0; i < 256; i++) port_words[i] = '0;
`endif

  slot_t       entry_slot;    // slot registered beside the EBRs, read issued
  slot_t       read_slot;     // EBR read in flight
  slot_t       sum_slot;      // memory word registered, result being formed
  logic        write_valid;   // result being written
  logic        late_valid;    // written one cycle ago, and two cycles ago in last_word
  logic [12:0] write_service;
  logic [12:0] late_service;
  logic [95:0] read_word;
  logic [95:0] memory_word;
  logic [95:0] sum_word;
  logic [95:0] write_word;
  logic [95:0] late_word;
  logic [95:0] last_word;
  logic [2:0]  match;         // sum_slot service equals write, late, last slot
  logic [95:0] base_word;

  logic [7:0]  write_port;
  logic [7:0]  late_port;
  logic [31:0] read_port_word;
  logic [31:0] memory_port_word;
  logic [31:0] sum_port_word;
  logic [31:0] write_port_word;
  logic [31:0] late_port_word;
  logic [31:0] last_port_word;
  logic [2:0]  port_match;    // sum_slot port equals write, late, last slot
  logic [31:0] base_port_word;

  // ENTRY STAGE
  // The slot is registered before the EBR address and enable pins, so the
  // merge's grant logic ends at a register instead of crossing to the EBR rows.
  always_ff @(posedge clk) begin
    if (rst) entry_slot.valid <= 1'b0;
    else     entry_slot.valid <= slot_valid;
    {entry_slot.access, entry_slot.write, entry_slot.service, entry_slot.code, entry_slot.port,
     entry_slot.cookie, entry_slot.port_access, entry_slot.wdata} <=
      {slot_access, slot_write, slot_service, slot_code, slot_port, slot_cookie, slot_port_access, slot_wdata};
  end

  // MEMORY
  always_ff @(posedge clk) begin
`ifdef BREAK_COUNTER_ENTRY
    // Planted break: the read address is taken from the slot input, a cycle ahead of its slot.
    if (entry_slot.valid) read_word <= words[slot_service];
`else
    if (entry_slot.valid) read_word <= words[entry_slot.service];
`endif
    if (write_valid) words[write_service] <= write_word;
  end

  always_ff @(posedge clk) begin
    if (entry_slot.valid) read_port_word <= port_words[entry_slot.port];
    if (write_valid) port_words[write_port] <= write_port_word;
  end

  // PIPELINE
  // A core reset drops the slots of its own cycle and the two cycles before,
  // as it did before the entry stage, so write_valid is not reset and a result
  // that reached the sum stage is still written.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot.valid  <= 1'b0;
      sum_slot.valid   <= 1'b0;
      late_valid       <= 1'b0;
    end else begin
      read_slot.valid  <= entry_slot.valid;
      sum_slot.valid   <= read_slot.valid;
      late_valid       <= write_valid;
    end
    write_valid <= sum_slot.valid;
    {read_slot.access, read_slot.write, read_slot.service, read_slot.code, read_slot.port, read_slot.cookie,
     read_slot.port_access, read_slot.wdata} <=
      {entry_slot.access, entry_slot.write, entry_slot.service, entry_slot.code, entry_slot.port, entry_slot.cookie,
       entry_slot.port_access, entry_slot.wdata};
    {sum_slot.access, sum_slot.write, sum_slot.service, sum_slot.code, sum_slot.port, sum_slot.cookie,
     sum_slot.port_access, sum_slot.wdata} <=
      {read_slot.access, read_slot.write, read_slot.service, read_slot.code, read_slot.port, read_slot.cookie,
       read_slot.port_access, read_slot.wdata};
    write_service <= sum_slot.service;
    late_service  <= write_service;
    memory_word <= read_word;
    write_word  <= sum_word;
    late_word   <= write_word;
    last_word   <= late_word;
    write_port       <= sum_slot.port;
    late_port        <= write_port;
    memory_port_word <= read_port_word;
    write_port_word  <= sum_port_word;
    late_port_word   <= write_port_word;
    last_port_word   <= late_port_word;
  end

  // FORWARDING
  // A slot reads the EBR three cycles before an older slot's result would be visible, so the
  // three results still in flight are compared one cycle ahead and the newest match is taken.
  always_ff @(posedge clk) begin
    match[0] <= read_slot.valid && sum_slot.valid && read_slot.service == sum_slot.service;
`ifdef BREAK_COUNTER_MATCH
    // Planted break: the second result is compared one stage late.
    match[1] <= read_slot.valid && late_valid     && read_slot.service == late_service;
`else
    match[1] <= read_slot.valid && write_valid    && read_slot.service == write_service;
`endif
    match[2] <= read_slot.valid && late_valid     && read_slot.service == late_service;
    port_match[0] <= read_slot.valid && sum_slot.valid && read_slot.port == sum_slot.port;
`ifdef BREAK_PORT_COUNT_MATCH
    // Planted break: a port update two slots ahead is not forwarded.
    port_match[1] <= 1'b0;
`else
    port_match[1] <= read_slot.valid && write_valid    && read_slot.port == write_port;
`endif
    port_match[2] <= read_slot.valid && late_valid     && read_slot.port == late_port;
  end

`ifndef SYNTHESIS
  // EARLY MATCH CHECK
  // The matches hold only because every stage advances each cycle. At the
  // sum stage they must equal a direct comparison with the three results
  // still in flight.
  logic        last_valid;
  logic [12:0] last_service;
  logic [7:0]  last_port;

  always_ff @(posedge clk) begin
    last_valid <= !rst && late_valid;
    last_service <= late_service;
    last_port <= late_port;
    if (!rst && sum_slot.valid) begin
      assert (match == {last_valid && last_service == sum_slot.service,
                        late_valid && late_service == sum_slot.service,
                        write_valid && write_service == sum_slot.service})
        else $error("service_counters: early match %b differs for service %0d", match, sum_slot.service);
      assert (port_match == {last_valid && last_port == sum_slot.port,
                             late_valid && late_port == sum_slot.port,
                             write_valid && write_port == sum_slot.port})
        else $error("service_counters: early match %b differs for port %0d", port_match, sum_slot.port);
    end
  end
`endif

  always_comb begin
    if (match[0])      base_word = write_word;
    else if (match[1]) base_word = late_word;
    else if (match[2]) base_word = last_word;
    else               base_word = memory_word;
  end

  always_comb begin
    if (port_match[0])      base_port_word = write_port_word;
    else if (port_match[1]) base_port_word = late_port_word;
    else if (port_match[2]) base_port_word = last_port_word;
    else                    base_port_word = memory_port_word;
  end

  // UPDATE
  function automatic logic [95:0] updated(logic [95:0] word, logic access, logic write, logic port_access,
                                          logic [1:0] code, logic [31:0] wdata);
    updated = word;
    for (int lane = 0; lane < 3; lane++) begin
      if (code == 2'(lane)) begin
        if (!access)
          updated[lane*32 +: 32] = word[lane*32 +: 32] + 1'b1;
        else if (write && !port_access)
          updated[lane*32 +: 32] = wdata;
      end
    end
  endfunction

  function automatic logic [31:0] port_updated(logic [31:0] word, logic access, logic write, logic port_access,
                                               logic cookie, logic [31:0] wdata);
    port_updated = word;
    if (!access && cookie)
      port_updated = word + 1'b1;
    else if (access && write && port_access)
      port_updated = wdata;
  endfunction

  assign sum_word = updated(base_word, sum_slot.access, sum_slot.write, sum_slot.port_access, sum_slot.code,
                            sum_slot.wdata);
  assign sum_port_word = port_updated(base_port_word, sum_slot.access, sum_slot.write, sum_slot.port_access,
                                      sum_slot.cookie, sum_slot.wdata);

`ifndef SYNTHESIS
  // COUNT CHECK
  // A copy of every counter, updated at the sum stage, holds the value that
  // each slot must start from whatever the pipeline's depth. A result that
  // reaches the sum stage is always written, reset or not.
  logic [95:0] expected_words [8192];
  logic [31:0] expected_port_words [256];

  initial for (int i = 0; i < 8192; i++) expected_words[i] = '0;
  initial for (int i = 0; i < 256; i++) expected_port_words[i] = '0;

  always_ff @(posedge clk)
    if (sum_slot.valid) begin
      assert (base_word == expected_words[sum_slot.service])
        else $error("service_counters: service %0d starts from %h, expected %h", sum_slot.service, base_word,
                    expected_words[sum_slot.service]);
      assert (base_port_word == expected_port_words[sum_slot.port])
        else $error("service_counters: port %0d starts from %h, expected %h", sum_slot.port, base_port_word,
                    expected_port_words[sum_slot.port]);
      expected_words[sum_slot.service] <= updated(expected_words[sum_slot.service], sum_slot.access,
                                                  sum_slot.write, sum_slot.port_access, sum_slot.code,
                                                  sum_slot.wdata);
      expected_port_words[sum_slot.port] <= port_updated(expected_port_words[sum_slot.port], sum_slot.access,
                                                         sum_slot.write, sum_slot.port_access, sum_slot.cookie,
                                                         sum_slot.wdata);
    end
`endif

  // CPU RESULT
  always_ff @(posedge clk) begin
    if (rst) access_done <= 1'b0;
    else     access_done <= sum_slot.valid && sum_slot.access;
    if (sum_slot.port_access)
      access_rdata <= base_port_word;
    else
      case (sum_slot.code)
        2'd0:    access_rdata <= base_word[31:0];
        2'd1:    access_rdata <= base_word[63:32];
        2'd2:    access_rdata <= base_word[95:64];
        default: access_rdata <= '0;
      endcase
  end

endmodule
