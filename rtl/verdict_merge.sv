// Merge of the three verdict streams, per-service counters and the TX hand-off.
module verdict_merge
  import ddos_pkg::*;
(
  input  logic                 clk,              // core_clk
  input  logic                 power_on_rst,     // core_clk, power-on only
  input  logic                 reset_request,

  input  logic [2:0]           in_valid,         // 0 front end, 1 engine 0, 2 engine 1
  output logic [2:0]           in_ready,
  input  verdict_t [2:0]       in_verdict,

  output logic                 out_valid,
  input  logic                 out_ready,
  output verdict_t             out_verdict,
  output logic                 out_late,         // out_verdict older than LATE_LIMIT now
  input  logic [STAMP_BITS-1:0] stamp_now,

  // COUNTER WINDOW OF THE REGISTER BUS
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [REG_ADDRESS_BITS-1:0] reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata
);

  // CORE RESET
  logic rst;

  reset_copy core_reset (.clk, .power_on_rst, .request(reset_request), .rst);

  logic unused;
  assign unused = ^reg_addr[REG_ADDRESS_BITS-1:16];

  // INPUT BUFFERS
  // Two entries per input keep in_ready a register, so no ready path runs back into an engine.
  verdict_t [2:0][1:0] buffer;
  logic     [2:0]      buffer_read;
  logic     [2:0]      buffer_write;
  logic     [2:0][1:0] buffer_count;
  logic     [2:0]      buffer_valid;
  verdict_t [2:0]      buffer_head;
  logic     [2:0]      grant;

  for (genvar source = 0; source < 3; source++) begin : g_input
    logic push;

    assign in_ready[source]     = buffer_count[source] != 2'd2;
    assign push                 = in_valid[source] && in_ready[source];
    assign buffer_valid[source] = buffer_count[source] != 2'd0;
    assign buffer_head[source]  = buffer[source][buffer_read[source]];

    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_read[source]  <= 1'b0;
        buffer_write[source] <= 1'b0;
        buffer_count[source] <= '0;
      end else begin
        if (push)          buffer_write[source] <= !buffer_write[source];
        if (grant[source]) buffer_read[source]  <= !buffer_read[source];
        buffer_count[source] <= buffer_count[source] + 2'(push) - 2'(grant[source]);
      end
    end

    always_ff @(posedge clk) begin
      if (push) buffer[source][buffer_write[source]] <= in_verdict[source];
    end
  end

  // CPU ACCESS
  // The request is a one-cycle pulse. It is held, then takes the counter slot in the next cycle.
  logic        held;
  logic        held_write;
  logic [15:0] held_offset;
  logic [31:0] held_wdata;
  logic        access_busy;
  logic        access_take;
  logic        access_counter;
  logic        access_port;
  logic        access_done;
  logic [31:0] access_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else if (reg_req) begin
      held        <= 1'b1;
      held_write  <= reg_write;
      held_offset <= reg_addr[15:0];
      held_wdata  <= reg_wdata;
    end else if (access_take || reg_ack) begin
      held <= 1'b0;
    end
  end

  assign access_port    = held_offset[15:8] == 8'h80;
  assign access_counter = (!held_offset[15] && held_offset[1:0] != 2'd3) || access_port;
  assign access_take    = held && !access_busy && !reg_ack && access_counter;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_busy <= 1'b0;
      reg_ack     <= 1'b0;
      reg_rdata   <= '0;
    end else begin
      reg_ack <= 1'b0;
      if (access_take) begin
        access_busy <= 1'b1;
      end else if (access_done) begin
        access_busy <= 1'b0;
        reg_ack     <= 1'b1;
        reg_rdata   <= held_write ? '0 : access_rdata;
      end else if (held && !access_busy && !reg_ack) begin
        reg_ack   <= 1'b1;
        reg_rdata <= '0;
      end
    end
  end

  // ROUND ROBIN
  // A CPU access takes the counter slot, so no verdict moves in that cycle.
  logic [1:0] last_grant;
  logic       out_free;

  assign out_free = !out_valid || out_ready;

  always_comb begin
    grant = '0;
    if (out_free && !access_take) begin
      case (last_grant)
        2'd0: begin
          if (buffer_valid[1])      grant[1] = 1'b1;
          else if (buffer_valid[2]) grant[2] = 1'b1;
          else if (buffer_valid[0]) grant[0] = 1'b1;
        end
        2'd1: begin
          if (buffer_valid[2])      grant[2] = 1'b1;
          else if (buffer_valid[0]) grant[0] = 1'b1;
          else if (buffer_valid[1]) grant[1] = 1'b1;
        end
        default: begin
          if (buffer_valid[0])      grant[0] = 1'b1;
          else if (buffer_valid[1]) grant[1] = 1'b1;
          else if (buffer_valid[2]) grant[2] = 1'b1;
        end
      endcase
    end
  end

  verdict_t chosen;

  always_comb begin
    chosen = buffer_head[0];
    if (grant[1]) chosen = buffer_head[1];
    if (grant[2]) chosen = buffer_head[2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= 2'd2;
      out_valid  <= 1'b0;
    end else begin
      if (grant[0]) last_grant <= 2'd0;
      if (grant[1]) last_grant <= 2'd1;
      if (grant[2]) last_grant <= 2'd2;
      if (out_free) out_valid <= grant != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant != '0) out_verdict <= chosen;
  end

  // LATE FLAG
  // The TX FIFO drops a verdict older than LATE_LIMIT. Its flag is formed
  // here one cycle ahead, against the stamp clock's next value, for every
  // verdict that can be in out_verdict next, so the FIFO's ready and the
  // grant it feeds stay off the age subtractions. The stamp clock advances
  // by exactly one per core cycle, and (age + 1) > LATE_LIMIT is taken as
  // age > LATE_LIMIT - 1 without the wrap at 16'hFFFF.
  function automatic logic late_next(logic [STAMP_BITS-1:0] now, logic [STAMP_BITS-1:0] stamp);
    logic [STAMP_BITS-1:0] age;
    age = now - stamp;
    return age > STAMP_BITS'(LATE_LIMIT - 1) && age != '1;
  endfunction

  logic [2:0] head_late;
  logic       held_late;

  for (genvar source = 0; source < 3; source++) begin : g_late
    assign head_late[source] = late_next(stamp_now, buffer_head[source].stamp);
  end

`ifdef BREAK_MERGE_LATE_HELD
  // Planted break: a held verdict is aged against the stamp clock's present value.
  assign held_late = STAMP_BITS'(stamp_now - out_verdict.stamp) > STAMP_BITS'(LATE_LIMIT);
`else
  assign held_late = late_next(stamp_now, out_verdict.stamp);
`endif

  always_ff @(posedge clk) begin
    if (grant[2])      out_late <= head_late[2];
    else if (grant[1]) out_late <= head_late[1];
    else if (grant[0]) out_late <= head_late[0];
    else               out_late <= held_late;
  end

  // COUNTERS
  service_counters counters (
    .clk, .rst,
    .slot_valid(grant != '0 || access_take),
    .slot_access(access_take),
    .slot_write(held_write),
    .slot_service(access_take ? held_offset[14:2] : chosen.service),
    .slot_code(access_take ? held_offset[1:0] : chosen.code),
    .slot_port(access_take ? held_offset[7:0] : chosen.port),
    .slot_cookie(chosen.cookie),
    .slot_port_access(access_port),
    .slot_wdata(held_wdata),
    .access_done,
    .access_rdata
  );

endmodule
