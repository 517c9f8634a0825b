// Exemption list of sources in EBR, with its lookup pipeline and list commands.
module exempt_list
  import ddos_pkg::*;
(
  input  logic        clk,               // core_clk
  input  logic        power_on_rst,
  input  logic        reset_request,

  // LOOKUP, result seven cycles after lookup_valid
  input  logic        lookup_valid,
  input  logic [80:0] lookup_key,        // {ipv6, vrf[15:0], source[63:0]}
  output logic        lookup_exempt,
  output logic        lookup_cookie,     // action of the first matching slot
  output logic        parity_event,      // one pulse per lookup that met a slot failing parity

  // OPERATOR WINDOW, offsets 0x0000 to 0x0007 and 0x4000 to 0x7FFF
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_offset,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata          // zero without reg_ack
);

  localparam int KEY_BITS   = 81;
  localparam int WORD_BITS  = 84;
  localparam int ACTION_BIT = 81;
  localparam int VALID_BIT  = 82;

  // A collision in the simulation model returns the old word with every even
  // bit and the parity bit inverted, 43 bits in all, so the slot fails parity.
  localparam logic [WORD_BITS-1:0] COLLISION_MASK = {42{2'b01}} | {1'b1, 83'b0};

  typedef logic [KEY_BITS-1:0]  key_t;
  typedef logic [WORD_BITS-1:0] word_t;

  typedef struct packed {
    logic [31:0] v0;
    logic [31:0] v1;
    logic [31:0] v2;
    logic [31:0] v3;
  } mix_t;

  // slot number = 2048 x table + 2 x bucket + way
  typedef struct packed {
    logic       list_table;
    logic [9:0] bucket;
    logic       way;
  } slot_t;

  typedef struct packed {
    logic [9:0] bucket;
    logic       way;
  } path_entry_t;

  logic rst;

  reset_copy list_reset (.clk, .power_on_rst, .request(reset_request), .rst);

  // INDEX MIX
  function automatic logic [31:0] rotl(logic [31:0] value, int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic mix_t mix_start(key_t key);
    mix_t s;
    s.v0 = 32'h736F_6D65 ^ {key[79:64], 15'b0, key[80]};
    s.v1 = 32'h646F_7261 ^ key[63:32];
    s.v2 = 32'h6C79_6765;
    s.v3 = 32'h7465_6462 ^ key[31:0];
    return s;
  endfunction

  function automatic mix_t mix_round(mix_t in);
    mix_t s;
    s = in;
    s.v0 = s.v0 + s.v1;  s.v1 = rotl(s.v1, 5) ^ s.v0;  s.v0 = rotl(s.v0, 16);
    s.v2 = s.v2 + s.v3;  s.v3 = rotl(s.v3, 8) ^ s.v2;
    s.v0 = s.v0 + s.v3;  s.v3 = rotl(s.v3, 7) ^ s.v0;
    s.v2 = s.v2 + s.v1;  s.v1 = rotl(s.v1, 13) ^ s.v2;  s.v2 = rotl(s.v2, 16);
    return s;
  endfunction

  function automatic logic [1:0] first_set(logic [3:0] bits);
    first_set = 2'd0;
    for (int i = 3; i >= 0; i--) if (bits[i]) first_set = 2'(i);
  endfunction

  // LOOKUP MIX, cycles 1 to 3
  mix_t       round_one;
  mix_t       round_two;
  mix_t       round_three;
  logic [1:0] mix_valid;
  key_t       mix_key_one;
  key_t       mix_key_two;
  logic [19:0] index_next;     // index1 and index0 of the read presented in the next cycle

  always_ff @(posedge clk) begin
    if (rst) mix_valid <= '0;
    else     mix_valid <= {mix_valid[0], lookup_valid};
    round_one   <= mix_round(mix_start(lookup_key));
    round_two   <= mix_round(round_one);
    mix_key_one <= lookup_key;
    mix_key_two <= mix_key_one;
  end

  assign round_three = mix_round(round_two);
  assign index_next  = round_three.v0[19:0] ^ round_three.v2[19:0];

  // LOOKUP READ, cycle 4
  logic       read_valid;
  logic [1:0][9:0] read_index;
  key_t       read_key;

  always_ff @(posedge clk) begin
    if (rst) read_valid <= 1'b0;
    else     read_valid <= mix_valid[1];
    read_index <= index_next;
    read_key   <= mix_key_two;
  end

  // LIST MEMORIES
  // One memory per table and way, each five 1,024 x 18 EBRs. Port A is the
  // lookup read, port B the command and window access of one slot a cycle.
  logic [3:0]  port_b_read;     // by table and way
  logic [3:0]  port_b_write;
  logic [9:0]  port_b_address;
  word_t       write_data;
  word_t       lookup_word [4];
  word_t       access_word [4];

  for (genvar list_table = 0; list_table < 2; list_table++) begin : g_table
    for (genvar way = 0; way < 2; way++) begin : g_way
      localparam int SLOT = 2 * list_table + way;

      // The write hold keeps the two ports off one address in a cycle, so the
      // collision check is dropped. Without it Yosys doubles the EBRs.
      (* no_rw_check *) logic [WORD_BITS-1:0] words [1024];
      word_t lookup_data;
      word_t access_data;

`ifndef SYNTHESIS
      // Simulation starts from the all-zero contents that configuration gives the EBRs.
      initial for (int i = 0; i < 1024; i++) words[i] = '0;
`endif

      always_ff @(posedge clk) begin
        if (read_valid) lookup_data <= words[read_index[list_table]];
      end

      always_ff @(posedge clk) begin
        if (port_b_read[SLOT] || port_b_write[SLOT]) begin
          if (port_b_write[SLOT]) words[port_b_address] <= write_data;
          else                    access_data <= words[port_b_address];
        end
      end

`ifndef SYNTHESIS
      // COLLISION MODEL
      // The DP16KD gives undefined read data when port B writes the address
      // that port A reads. The model returns a word that fails parity.
      logic collided;

      always_ff @(posedge clk) begin
        collided <= !rst && read_valid && port_b_write[SLOT] && read_index[list_table] == port_b_address;
        if (!rst)
          assert (!(read_valid && port_b_write[SLOT] && read_index[list_table] == port_b_address))
            else $error("exempt_list: collision, port B writes table %0d way %0d bucket %0d under a lookup read",
                        list_table, way, port_b_address);
      end

      assign lookup_word[SLOT] = collided ? lookup_data ^ COLLISION_MASK : lookup_data;
`else
      assign lookup_word[SLOT] = lookup_data;
`endif
      assign access_word[SLOT] = access_data;
    end
  end

  // SLOT WORDS, cycle 5
  logic  word_valid;
  key_t  word_key;
  logic  slot_valid;
  key_t  slot_key;
  word_t slot_word [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      word_valid <= read_valid;
      slot_valid <= word_valid;
    end
    word_key <= read_key;
    slot_key <= word_key;
    for (int slot = 0; slot < 4; slot++) slot_word[slot] <= lookup_word[slot];
  end

  // SLOT CHECK, cycle 6
  logic       check_valid;
  logic [3:0] check_match;
  logic [3:0] check_fail;
  logic [3:0] check_action;

  always_ff @(posedge clk) begin
    if (rst) check_valid <= 1'b0;
    else     check_valid <= slot_valid;
    for (int slot = 0; slot < 4; slot++) begin
      check_fail[slot]   <= ^slot_word[slot];
      check_match[slot]  <= !(^slot_word[slot]) && slot_word[slot][VALID_BIT]
                            && slot_word[slot][KEY_BITS-1:0] == slot_key;
      check_action[slot] <= slot_word[slot][ACTION_BIT];
    end
  end

  // RESULT, cycle 7
  logic first_action;

  always_comb begin
    if (check_match[0])      first_action = check_action[0];
    else if (check_match[1]) first_action = check_action[1];
    else if (check_match[2]) first_action = check_action[2];
    else                     first_action = check_action[3] && check_match[3];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_exempt <= 1'b0;
      lookup_cookie <= 1'b0;
      parity_event  <= 1'b0;
    end else begin
      lookup_exempt <= check_valid && check_match != '0;
      lookup_cookie <= check_valid && first_action;
      parity_event  <= check_valid && check_fail != '0;
    end
  end

  // STAGED KEY, COMMAND AND STATUS
  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_MIX,          // three mixing rounds
    STEP_INDEX,        // indexes of the mixed key
    STEP_READ,         // slot read presented next cycle
    STEP_WAIT,         // slot word on its way
    STEP_CANDIDATES,   // all four candidate slots seen
    STEP_CLEAR,        // REMOVE writes
    STEP_BUCKET,       // both ways of the next bucket seen
    STEP_SCAN,         // next bucket's ways against the path
    STEP_CHOOSE,       // next path slot
    STEP_MOVE,         // re-read of a path slot
    STEP_WRITE,        // slot write presented next cycle unless held
    STEP_HELD,         // write went out or was held
    STEP_FINISH
  } step_t;

  step_t           step;
  logic [31:0]     staged_low;
  logic [31:0]     staged_high;
  logic [16:0]     staged_vrf;       // IPV6 in bit 16
  logic [1:0]      command_kind;
  logic            command_action;
  logic            command_parity_test;
  key_t            command_key;
  command_status_t status_code;
  slot_t           status_slot;
  logic [4:0]      status_moves;
  logic            refused;
  logic            busy;
  command_status_t result_code;
  slot_t           result_slot;
  logic [4:0]      result_moves;
  logic            command_request;
  logic            command_accept;

  assign busy = step != STEP_IDLE;

  assign command_request = reg_req && reg_write && reg_offset == ADDR_LIST_COMMAND && !rst
                           && (reg_wdata[1:0] == LIST_ADD || reg_wdata[1:0] == LIST_REMOVE);
  assign command_accept  = command_request && !busy;

  // The status takes only the power-on reset. A core reset ends a busy
  // command with ABORTED in its first cycle, before the step is cleared.
  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      staged_low          <= '0;
      staged_high         <= '0;
      staged_vrf          <= '0;
      command_kind        <= '0;
      command_action      <= 1'b0;
      command_parity_test <= 1'b0;
      status_code         <= COMMAND_IDLE;
      status_slot         <= '0;
      status_moves        <= '0;
      refused             <= 1'b0;
    end else if (rst) begin
      if (busy) begin
        status_code  <= COMMAND_ABORTED;
        status_slot  <= '0;
        status_moves <= '0;
      end
    end else begin
      if (reg_req && reg_write && reg_offset == ADDR_LIST_KEY_LO)  staged_low  <= reg_wdata;
      if (reg_req && reg_write && reg_offset == ADDR_LIST_KEY_HI)  staged_high <= reg_wdata;
      if (reg_req && reg_write && reg_offset == ADDR_LIST_KEY_VRF) staged_vrf  <= reg_wdata[16:0];
      if (command_request && busy) refused <= 1'b1;
      if (command_accept) begin
        refused             <= 1'b0;
        command_kind        <= reg_wdata[1:0];
        command_action      <= reg_wdata[4];
        command_parity_test <= reg_wdata[8];
      end
      if (step == STEP_FINISH) begin
        status_code  <= result_code;
        status_slot  <= result_slot;
        status_moves <= result_moves;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_accept) command_key <= {staged_vrf, staged_high, staged_low};
  end

  // PORT B
  // A window slot read takes port B in the cycle after its request, and a
  // command read or write waits that cycle. The slot word of a read is
  // registered in data_word two cycles after the read is presented, with a
  // tag that names its owner.
  typedef enum logic [1:0] {READ_CANDIDATE, READ_BUCKET, READ_VICTIM, READ_MOVE} read_purpose_t;
  typedef enum logic [1:0] {WRITE_NEW, WRITE_CLEAR, WRITE_MOVE} write_purpose_t;

  slot_t       access;            // slot of the command's next port B access
  logic        window_read;
  logic        command_read;
  logic        command_write;
  logic        hold;
  logic [1:0]  hold_table;
  logic        write_held;
  logic        read_window_one;
  logic        read_command_one;
  logic [1:0]  read_slot_one;
  logic [1:0]  read_field_one;
  logic        read_window_two;
  logic        read_command_two;
  logic [1:0]  read_slot_two;
  logic [1:0]  read_field_two;
  logic        data_window;
  logic        data_command;
  logic [1:0]  data_field;
  word_t       data_word;
  logic        data_fail;
  logic        data_empty;
  logic        data_match;

  assign window_read   = reg_req && !reg_write && reg_offset[15:14] == 2'b01 && !rst;
  assign command_read  = step == STEP_READ && !window_read;
  assign command_write = step == STEP_WRITE && !window_read;

  // WRITE HOLD
  // A write is held when the lookup read of its table presents its bucket in
  // the same cycle. The compare is made a cycle ahead, against the indexes
  // being registered for the next read, so the write enables are registers.
  assign hold_table[0] = mix_valid[1] && index_next[9:0] == access.bucket;
  assign hold_table[1] = mix_valid[1] && index_next[19:10] == access.bucket;

`ifdef BREAK_LIST_WRITE_HOLD
  // Planted break: no write is held.
  assign hold = 1'b0;
`elsif BREAK_LIST_HOLD_AHEAD
  // Planted break: the compare takes the read already presented, not the next one.
  assign hold = read_valid && read_index[access.list_table] == access.bucket;
`else
  assign hold = hold_table[access.list_table];
`endif

  always_ff @(posedge clk) begin
    if (rst) begin
      port_b_read      <= '0;
      port_b_write     <= '0;
      read_window_one  <= 1'b0;
      read_command_one <= 1'b0;
      read_window_two  <= 1'b0;
      read_command_two <= 1'b0;
      data_window      <= 1'b0;
      data_command     <= 1'b0;
    end else begin
      port_b_read      <= '0;
      port_b_write     <= '0;
      read_window_one  <= window_read;
      read_command_one <= command_read;
      read_window_two  <= read_window_one;
      read_command_two <= read_command_one;
      data_window      <= read_window_two;
      data_command     <= read_command_two;
      if (window_read)   port_b_read[{reg_offset[13], reg_offset[2]}] <= 1'b1;
      if (command_read)  port_b_read[{access.list_table, access.way}] <= 1'b1;
      if (command_write) port_b_write[{access.list_table, access.way}] <= !hold;
    end
  end

  always_ff @(posedge clk) begin
    if (window_read) begin
      port_b_address <= reg_offset[12:3];
      read_slot_one  <= {reg_offset[13], reg_offset[2]};
      read_field_one <= reg_offset[1:0];
    end else if (command_read || command_write) begin
      port_b_address <= access.bucket;
      read_slot_one  <= {access.list_table, access.way};
    end
    write_held     <= hold;
    read_slot_two  <= read_slot_one;
    read_field_two <= read_field_one;
    data_field     <= read_field_two;
    data_word      <= access_word[read_slot_two];
  end

  assign data_fail  = ^data_word;
  assign data_empty = !data_word[VALID_BIT];
  assign data_match = !data_fail && !data_empty && data_word[KEY_BITS-1:0] == command_key;

`ifndef SYNTHESIS
  // HOLD CHECK
  always_ff @(posedge clk)
    if (!rst) begin
      for (int slot = 0; slot < 4; slot++)
        assert (!(port_b_write[slot] && read_valid && read_index[slot / 2] == port_b_address))
          else $error("exempt_list: write to table %0d bucket %0d presented under a lookup read of the bucket",
                      slot / 2, port_b_address);
      assert (((port_b_read | port_b_write) & ((port_b_read | port_b_write) - 4'd1)) == '0)
        else $error("exempt_list: port B enables %b %b in one cycle", port_b_read, port_b_write);
    end
`endif

  // COMMAND MIX
  // One round per cycle, loaded from the command key or from the slot word of
  // a victim as it arrives.
  mix_t           mix_state;
  logic [1:0]     mix_count;
  logic           mix_load;
  logic           mixing_victim;
  logic [19:0]    mixed_indexes;
  read_purpose_t  read_purpose;

  assign mix_load = (step == STEP_MIX && mix_count == 2'd0)
                    || (step == STEP_WAIT && data_command && read_purpose == READ_VICTIM);

  key_t mix_key;

  assign mix_key = step == STEP_MIX ? command_key : data_word[KEY_BITS-1:0];

  always_ff @(posedge clk) begin
    if (mix_load)              mix_state <= mix_round(mix_start(mix_key));
    else if (step == STEP_MIX) mix_state <= mix_round(mix_state);
  end

  assign mixed_indexes = mix_state.v0[19:0] ^ mix_state.v2[19:0];

  // PATH OF MOVES
  // Path slot P(j) sits in table j mod 2, so only its bucket and way are kept.
  path_entry_t path [16];
  path_entry_t path_read;
  path_entry_t path_entry;
  logic        path_write;
  logic [3:0]  path_write_index;
  logic [3:0]  path_step;            // step s of the search, then j of the moves
  logic [3:0]  scan_index;

  always_ff @(posedge clk) begin
    if (path_write) path[path_write_index] <= path_entry;
  end

  assign path_read = path[step == STEP_SCAN ? scan_index : path_step];

  // COMMAND SEQUENCER
  write_purpose_t write_purpose;
  logic [1:0][9:0] new_index;
  logic [9:0]      preference;       // bit 1 gives the preferred way of the next path slot
  logic [3:0]      candidate_fail;
  logic [3:0]      candidate_empty;
  logic [3:0]      candidate_match;
  logic [3:0]      clear_mask;
  logic [1:0]      bucket_fail;
  logic [1:0]      bucket_empty;
  logic [1:0]      taken;            // ways of the next bucket already on the path
  slot_t           target;           // where the next moved entry goes
  slot_t           moved_from;
  word_t           new_entry;
  logic            chosen_way;
  logic            free_way;

  function automatic slot_t candidate_slot(logic [1:0] candidate, logic [1:0][9:0] index);
    return {candidate[1], index[candidate[1]], candidate[0]};
  endfunction

  assign new_entry  = {^{1'b1, command_action, command_key} ^ command_parity_test, 1'b1, command_action, command_key};
  assign chosen_way = preference[1] ^ taken[preference[1]];
  assign free_way   = bucket_fail[0] ? 1'b0 : bucket_fail[1] ? 1'b1 : !bucket_empty[0];

  always_comb begin
    path_write       = 1'b0;
    path_write_index = path_step + 4'd1;
    path_entry       = {access.bucket, chosen_way};
    if (step == STEP_CANDIDATES) begin
      path_write       = command_kind == LIST_ADD && candidate_match == '0 && candidate_fail == '0
                         && candidate_empty == '0;
      path_write_index = 4'd0;
      path_entry       = {new_index[0], preference[0]};
    end else if (step == STEP_CHOOSE) begin
      path_write = taken != 2'b11;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= STEP_IDLE;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (command_accept) begin
            mix_count     <= 2'd0;
            mixing_victim <= 1'b0;
            step          <= STEP_MIX;
          end
        end

        STEP_MIX: begin
          mix_count <= mix_count + 2'd1;
          if (mix_count == 2'd2) step <= STEP_INDEX;
        end

        STEP_INDEX: begin
          if (!mixing_victim) begin
            new_index    <= mixed_indexes;
            preference   <= mixed_indexes[9:0] ^ mixed_indexes[19:10];
            access       <= {1'b0, mixed_indexes[9:0], 1'b0};
            read_purpose <= READ_CANDIDATE;
          end else begin
            // The victim in P(s) moves to its bucket in the other table.
            access       <= {!path_step[0], path_step[0] ? mixed_indexes[9:0] : mixed_indexes[19:10], 1'b0};
            read_purpose <= READ_BUCKET;
          end
          step <= STEP_READ;
        end

        STEP_READ: begin
          if (!window_read) step <= STEP_WAIT;
        end

        STEP_WAIT: begin
          if (data_command) begin
            case (read_purpose)
              READ_CANDIDATE: begin
                candidate_fail[{access.list_table, access.way}]  <= data_fail;
                candidate_empty[{access.list_table, access.way}] <= data_empty;
                candidate_match[{access.list_table, access.way}] <= data_match;
                if (access.list_table && access.way) begin
                  step <= STEP_CANDIDATES;
                end else begin
                  access <= candidate_slot({access.list_table, access.way} + 2'd1, new_index);
                  step   <= STEP_READ;
                end
              end
              READ_BUCKET: begin
                bucket_fail[access.way]  <= data_fail;
                bucket_empty[access.way] <= data_empty;
                if (access.way) begin
                  step <= STEP_BUCKET;
                end else begin
                  access.way <= 1'b1;
                  step       <= STEP_READ;
                end
              end
              READ_VICTIM: begin
                mix_count <= 2'd1;
                step      <= STEP_MIX;
              end
              default: begin
                write_data    <= data_word;
                moved_from    <= access;
                access        <= target;
                write_purpose <= WRITE_MOVE;
                step          <= STEP_WRITE;
              end
            endcase
          end
        end

        STEP_CANDIDATES: begin
          result_moves <= '0;
          if (command_kind == LIST_REMOVE) begin
            clear_mask  <= candidate_match | candidate_fail;
            result_code <= COMMAND_NOT_FOUND;
            result_slot <= '0;
            if (candidate_match != '0) begin
              result_code <= COMMAND_DONE;
              result_slot <= candidate_slot(first_set(candidate_match), new_index);
            end
            step <= STEP_CLEAR;
          end else if (candidate_match != '0) begin
            result_code <= COMMAND_DUPLICATE;
            result_slot <= candidate_slot(first_set(candidate_match), new_index);
            step        <= STEP_FINISH;
          end else if (candidate_fail != '0 || candidate_empty != '0) begin
            // A slot that fails parity is taken ahead of an empty one.
            access        <= candidate_slot(first_set(candidate_fail != '0 ? candidate_fail : candidate_empty),
                                            new_index);
            write_data    <= new_entry;
            write_purpose <= WRITE_NEW;
            step          <= STEP_WRITE;
          end else begin
            path_step     <= '0;
            mixing_victim <= 1'b1;
            access        <= {1'b0, new_index[0], preference[0]};
            read_purpose  <= READ_VICTIM;
            step          <= STEP_READ;
          end
        end

        STEP_CLEAR: begin
          if (clear_mask == '0) begin
            step <= STEP_FINISH;
          end else begin
            access                            <= candidate_slot(first_set(clear_mask), new_index);
            clear_mask[first_set(clear_mask)] <= 1'b0;
            write_data                        <= '0;
            write_purpose                     <= WRITE_CLEAR;
            step                              <= STEP_WRITE;
          end
        end

        STEP_BUCKET: begin
          if (bucket_fail != '0 || bucket_empty != '0) begin
            target       <= {access.list_table, access.bucket, free_way};
            result_moves <= {1'b0, path_step} + 5'd1;
            step         <= STEP_MOVE;
          end else if (path_step == 4'd15) begin
            result_code <= COMMAND_FULL;
            result_slot <= '0;
            step        <= STEP_FINISH;
          end else begin
            scan_index <= '0;
            taken      <= '0;
            step       <= STEP_SCAN;
          end
        end

        STEP_SCAN: begin
          if (scan_index[0] == access.list_table && path_read.bucket == access.bucket) taken[path_read.way] <= 1'b1;
          if (scan_index == path_step) step <= STEP_CHOOSE;
          else                         scan_index <= scan_index + 4'd1;
        end

        STEP_CHOOSE: begin
          if (taken == 2'b11) begin
            result_code <= COMMAND_FULL;
            result_slot <= '0;
            step        <= STEP_FINISH;
          end else begin
            path_step    <= path_step + 4'd1;
            preference   <= {preference[0], preference[9:1]};
            access.way   <= chosen_way;
            read_purpose <= READ_VICTIM;
            step         <= STEP_READ;
          end
        end

        STEP_MOVE: begin
          access       <= {path_step[0], path_read.bucket, path_read.way};
          read_purpose <= READ_MOVE;
          step         <= STEP_READ;
        end

        STEP_WRITE: begin
          if (!window_read) step <= STEP_HELD;
        end

        STEP_HELD: begin
          if (write_held) begin
            step <= STEP_WRITE;
          end else begin
            case (write_purpose)
              WRITE_CLEAR: step <= STEP_CLEAR;
              WRITE_MOVE: begin
                if (path_step == '0) begin
                  // Every entry on the path has moved, so P(0) takes the new entry.
                  access        <= moved_from;
                  write_data    <= new_entry;
                  write_purpose <= WRITE_NEW;
                  step          <= STEP_WRITE;
                end else begin
                  target    <= moved_from;
                  path_step <= path_step - 4'd1;
                  step      <= STEP_MOVE;
                end
              end
              default: begin
                result_code <= COMMAND_DONE;
                result_slot <= access;
                step        <= STEP_FINISH;
              end
            endcase
          end
        end

        STEP_FINISH: step <= STEP_IDLE;

        default: step <= STEP_IDLE;
      endcase
    end
  end

  // REGISTER WINDOW
  logic [31:0] register_rdata;
  logic [31:0] window_rdata;

  always_comb begin
    case (reg_offset)
      ADDR_LIST_KEY_LO:  register_rdata = staged_low;
      ADDR_LIST_KEY_HI:  register_rdata = staged_high;
      ADDR_LIST_KEY_VRF: register_rdata = {15'b0, staged_vrf};
      ADDR_LIST_COMMAND: register_rdata = {23'b0, command_parity_test, 3'b0, command_action, 2'b0, command_kind};
      ADDR_LIST_STATUS:  register_rdata = {busy, refused, 9'b0, status_moves, status_slot, status_code};
      default:           register_rdata = '0;
    endcase
  end

  always_comb begin
    case (data_field)
      2'd0:    window_rdata = data_word[31:0];
      2'd1:    window_rdata = data_word[63:32];
      2'd2:    window_rdata = {11'b0, data_fail, data_word[83:64]};
      default: window_rdata = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      if (data_window) begin
        reg_ack   <= 1'b1;
        reg_rdata <= window_rdata;
      end else if (reg_req && !window_read) begin
        reg_ack <= 1'b1;
        if (!reg_write) reg_rdata <= register_rdata;
      end
    end
  end

  logic unused;
  assign unused = ^{round_three.v1, round_three.v3, round_three.v0[31:20], round_three.v2[31:20],
                    mix_state.v1, mix_state.v3, mix_state.v0[31:20], mix_state.v2[31:20], reg_wdata[31:17]};

endmodule
