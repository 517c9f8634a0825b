// Shadowed policy table with SECDED, atomic swap, scrubber and its register window.
module policy_table
  import ddos_pkg::*;
  import secded_pkg::*;
#(
  parameter int SCRUB_INTERVAL = 64      // core cycles between scrub steps
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 power_on_rst,

  // LOOKUP, registered here, result six cycles after the request
  input  logic                 lookup_valid,
  input  logic [12:0]          lookup_service,
  output policy_t              lookup_policy,
  input  policy_t              default_policy,

  // COPY SWAP
  input  logic                 swap_request,
  output logic                 swap_pending,
  output logic                 active_copy,

  // REGISTER WINDOW
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [15:0]          reg_offset,       // address within the window
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,

  // REPORTS, one-cycle pulses
  output logic                 lookup_corrected,
  output logic                 lookup_uncorrectable,
  output logic                 scrub_fixed,
  output logic                 scrub_uncorrectable,
  output logic                 swap_done
);

  localparam logic [15:0] STATUS_OFFSET = 16'h8000;
  localparam logic [15:0] MASK_OFFSET   = 16'h8001;

  // MEMORY
  logic        lookup_enable;
  logic [13:0] lookup_address;
  logic [71:0] lookup_word;
  logic        access_enable;
  logic        access_write;
  logic [13:0] access_address;
  logic [71:0] access_wdata;
  logic [71:0] access_rdata;

  policy_memory copies (
    .clk,
    .lookup_enable, .lookup_address, .lookup_data(lookup_word),
    .access_enable, .access_write, .access_address, .access_wdata, .access_rdata
  );

  // LOOKUP PIPELINE
  logic        read_valid;
  logic        raw_valid;
  logic [71:0] raw_word;
  logic        check_valid;
  logic [63:0] check_data;
  logic [7:0]  check_syndrome;
  policy_t     decoded;

  always_ff @(posedge clk) begin
    raw_word       <= lookup_word;
    check_data     <= raw_word[63:0];
    check_syndrome <= secded_syndrome(raw_word[63:0], raw_word[71:64]);
    decoded        <= secded_uncorrectable(check_syndrome) ? default_policy
                                                           : policy_t'(secded_correct(check_data, check_syndrome));
    lookup_policy  <= decoded;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid           <= 1'b0;
      raw_valid            <= 1'b0;
      check_valid          <= 1'b0;
      lookup_corrected     <= 1'b0;
      lookup_uncorrectable <= 1'b0;
    end else begin
      read_valid           <= lookup_enable;
      raw_valid            <= read_valid;
      check_valid          <= raw_valid;
      lookup_corrected     <= check_valid && secded_corrected(check_syndrome);
      lookup_uncorrectable <= check_valid && secded_uncorrectable(check_syndrome);
    end
  end

  // WINDOW REQUEST
  // The request is a one-cycle pulse and is held here until it is answered. The bus carries one
  // request at a time, so a new pulse only comes after the answer.
  logic        held;
  logic        request;
  logic        request_write;
  logic [15:0] request_offset;
  logic [31:0] request_wdata;
  logic        in_shadow;
  logic        in_active;
  logic        commit_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else if (reg_req) begin
      held           <= 1'b1;
      request_write  <= reg_write;
      request_offset <= reg_offset;
      request_wdata  <= reg_wdata;
    end else if (reg_ack) begin
      held <= 1'b0;
    end
  end

  assign request = held && !reg_ack;

  assign in_shadow      = request_offset[15:14] == 2'b00;
  assign in_active      = request_offset[15:14] == 2'b01;
  assign commit_request = request && request_write && in_shadow && request_offset[0];

  // SCRUB TIMER
  logic [$clog2(SCRUB_INTERVAL)-1:0] scrub_timer;
  logic        scrub_due;
  logic [13:0] scrub_pointer;
  logic [15:0] scrub_passes;

  // MAINTENANCE SEQUENCER
  typedef enum logic [2:0] {
    STEP_IDLE, STEP_READ, STEP_LATCH, STEP_SYNDROME, STEP_FIX, STEP_ENCODE, STEP_WRITE
  } step_t;

  step_t       step;
  logic        by_scrubber;
  logic        word_high;
  logic [71:0] access_word;
  logic [7:0]  access_syndrome;
  logic [63:0] access_fixed;
  logic [63:0] access_corrected;
  logic [31:0] low_word;
  logic [7:0]  test_mask;
  logic        write_refused;
  logic        read_uncorrectable;
  logic        write_collides;

  assign access_enable    = step == STEP_READ || (step == STEP_WRITE && !write_collides);
  assign access_write     = step == STEP_WRITE;
  assign access_corrected = secded_correct(access_word[63:0], access_syndrome);

  // LOOKUP REQUEST
  // The request is registered beside the EBRs, so it is taken a cycle ahead of
  // the read with the copy bit that active_copy will have in the read cycle.
  logic swap_now;
  logic copy_next;

  assign swap_now  = step == STEP_IDLE && swap_pending && !rst;
  assign copy_next = !power_on_rst && (active_copy ^ swap_now);

  always_ff @(posedge clk) begin
    if (rst) lookup_enable <= 1'b0;
    else     lookup_enable <= lookup_valid;
`ifdef BREAK_POLICY_COPY_AHEAD
    // Planted break: the copy bit is taken as it is, not as it will be.
    lookup_address <= {active_copy, lookup_service};
`else
    lookup_address <= {copy_next, lookup_service};
`endif
  end

  // A scrub write-back to the entry that a lookup reads in the same cycle is dropped, because
  // the EBR returns undefined data on such a collision. The next pass repairs the entry. The
  // compare is made in the encode step against the request being registered, which is exact
  // because a scrub write always follows that step and keeps its address.
  always_ff @(posedge clk)
`ifdef BREAK_SCRUB_COLLISION_AHEAD
    // Planted break: the compare takes the lookup registered a cycle earlier.
    write_collides <= step == STEP_ENCODE && lookup_enable && lookup_address == access_address;
`else
    write_collides <= step == STEP_ENCODE && lookup_valid && {copy_next, lookup_service} == access_address;
`endif

`ifndef SYNTHESIS
  // COLLISION CHECK
  always_ff @(posedge clk)
    if (!rst && step == STEP_WRITE)
      assert (write_collides == (by_scrubber && lookup_enable && lookup_address == access_address))
        else $error("policy_table: collision flag %b for a write to %0d", write_collides, access_address);
`endif

  // A pending swap survives a core reset, like the copy it selects, so a CPU
  // waiting for the done event or polling the flag never sees a swap that was
  // not made.
  always_ff @(posedge clk) active_copy <= copy_next;

  always_ff @(posedge clk) begin
    if (power_on_rst)      swap_pending <= 1'b0;
    else if (swap_now)     swap_pending <= 1'b0;
    else if (swap_request) swap_pending <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step                <= STEP_IDLE;
      by_scrubber         <= 1'b0;
      swap_done           <= 1'b0;
      reg_ack             <= 1'b0;
      reg_rdata           <= '0;
      low_word            <= '0;
      test_mask           <= '0;
      write_refused       <= 1'b0;
      read_uncorrectable  <= 1'b0;
      scrub_timer         <= '0;
      scrub_due           <= 1'b0;
      scrub_pointer       <= '0;
      scrub_passes        <= '0;
      scrub_fixed         <= 1'b0;
      scrub_uncorrectable <= 1'b0;
    end else begin
      reg_ack             <= 1'b0;
      swap_done           <= 1'b0;
      scrub_fixed         <= 1'b0;
      scrub_uncorrectable <= 1'b0;

      if (scrub_timer == $bits(scrub_timer)'(SCRUB_INTERVAL - 1)) begin
        scrub_timer <= '0;
        scrub_due   <= 1'b1;
      end else begin
        scrub_timer <= scrub_timer + 1'b1;
      end

      case (step)
        STEP_IDLE: begin
          if (swap_pending) begin
            swap_done    <= 1'b1;
            if (commit_request) begin
              write_refused <= 1'b1;
              reg_ack       <= 1'b1;
            end
          end else if (request && request_write) begin
            if (in_shadow && !request_offset[0]) begin
              low_word <= request_wdata;
              reg_ack  <= 1'b1;
            end else if (in_shadow) begin
              access_address <= {!active_copy, request_offset[13:1]};
              access_wdata   <= {secded_encode({request_wdata, low_word}) ^ test_mask, request_wdata, low_word};
              test_mask      <= '0;
              by_scrubber    <= 1'b0;
              step           <= STEP_WRITE;
            end else begin
              if (request_offset == MASK_OFFSET) test_mask <= request_wdata[7:0];
              if (request_offset == STATUS_OFFSET && request_wdata[2]) write_refused <= 1'b0;
              if (request_offset == STATUS_OFFSET && request_wdata[3]) read_uncorrectable <= 1'b0;
              if (in_active) write_refused <= 1'b1;
              reg_ack <= 1'b1;
            end
          end else if (request) begin
            if (in_shadow || in_active) begin
              access_address <= {in_shadow ? !active_copy : active_copy, request_offset[13:1]};
              word_high      <= request_offset[0];
              by_scrubber    <= 1'b0;
              step           <= STEP_READ;
            end else begin
              if (request_offset == STATUS_OFFSET) begin
                reg_rdata <= {scrub_passes, 12'b0, read_uncorrectable, write_refused, active_copy, swap_pending};
              end else if (request_offset == MASK_OFFSET) begin
                reg_rdata <= {24'b0, test_mask};
              end else begin
                reg_rdata <= '0;
              end
              reg_ack <= 1'b1;
            end
          end else if (scrub_due) begin
            scrub_due      <= 1'b0;
            access_address <= scrub_pointer;
            scrub_pointer  <= scrub_pointer + 1'b1;
            if (scrub_pointer == '1) scrub_passes <= scrub_passes + 1'b1;
            by_scrubber    <= 1'b1;
            step           <= STEP_READ;
          end
        end

        STEP_READ:     step <= STEP_LATCH;

        STEP_LATCH: begin
          access_word <= access_rdata;
          step        <= STEP_SYNDROME;
        end

        STEP_SYNDROME: begin
          access_syndrome <= secded_syndrome(access_word[63:0], access_word[71:64]);
          step            <= STEP_FIX;
        end

        STEP_FIX: begin
          access_fixed <= access_corrected;
          if (!by_scrubber) begin
            // An uncorrectable entry is returned as stored.
            if (secded_uncorrectable(access_syndrome))
              reg_rdata <= word_high ? access_word[63:32] : access_word[31:0];
            else
              reg_rdata <= word_high ? access_corrected[63:32] : access_corrected[31:0];
            // The SPI port reads a word ahead, so only the upper word, which a
            // CPU reads last, may set the flag, and no read clears it.
            if (word_high && secded_uncorrectable(access_syndrome)) read_uncorrectable <= 1'b1;
            reg_ack <= 1'b1;
            step               <= STEP_IDLE;
          end else if (secded_corrected(access_syndrome)) begin
            step <= STEP_ENCODE;
          end else begin
            scrub_uncorrectable <= secded_uncorrectable(access_syndrome);
            step                <= STEP_IDLE;
          end
        end

        STEP_ENCODE: begin
          access_wdata <= {secded_encode(access_fixed), access_fixed};
          step         <= STEP_WRITE;
        end

        STEP_WRITE: begin
          if (by_scrubber) scrub_fixed <= !write_collides;
          else             reg_ack     <= 1'b1;
          step <= STEP_IDLE;
        end

        default: step <= STEP_IDLE;
      endcase
    end
  end

endmodule
