// Deadline scheduler

module scheduler #(
    parameter int ACTIVE_LINES = 540,
    parameter int REFRESH_INTERVAL = 975,
    parameter int REFRESH_POSTPONE = 8,
    parameter int HOST_SLACK_LINES = 0,
    parameter int REPHASE_LINES = 40
) (
    input  logic                 clk_memory,
    input  logic                 reset_memory,

    // Raster position, gray-coded in the pixel domain
    input  logic [10:0]          raster_line,

    // Player control from the register bus
    input  logic [3:0]           player_command_valid,
    input  logic [3:0][2:0]      player_command,
    input  logic [3:0][23:0]     player_clip_address,
    output logic [3:0][2:0]      player_state,
    output logic [3:0][15:0]     player_field,
    output logic [3:0][15:0]     player_least_slack,
    output logic [3:0]           player_on_air,

    // Raster as this unit sees it, for the settings commit
    output logic [10:0]          field_line,
    output logic                 field_last_line,
    output logic                 field_first_line,
    output logic                 field_boundary,
    output logic                 field_latched,

    // Host writes from the import DMA
    input  logic                 host_write_valid,
    output logic                 host_write_ready,
    input  logic [24:0]          host_write_address,
    input  logic [5:0]           host_write_length,
    input  logic                 host_data_valid,
    output logic                 host_data_ready,
    input  logic [95:0]          host_data,
    output logic                 host_write_done,

    // Controller
    output logic                 request_valid,
    input  logic                 request_ready,
    output logic                 request_write,
    output logic [24:0]          request_address,
    output logic [8:0]           request_length,
    output logic [4:0]           request_tag,
    input  logic                 read_valid,
    input  logic [95:0]          read_data,
    input  logic [4:0]           read_tag,
    input  logic                 read_first,
    input  logic                 read_last,
    input  logic                 write_data_ready,
    output logic [95:0]          write_data,
    input  logic                 write_done,
    input  logic [4:0]           write_done_tag,
    output logic                 refresh_request,
    input  logic                 refresh_ack,
    input  logic                 init_done,

    // Prefetch buffers
    output logic [11:0]          buffer_write,
    output logic [107:0]         buffer_data,
    input  logic [11:0][9:0]     buffer_room,

    // Slack of each row as it is measured, least slack of every lane, and a
    // sticky flag for a read returned with another tag than issued, a full
    // return queue or missing host data
    output logic                 row_slack_valid,
    output logic [3:0]           row_slack_lane,
    output logic [15:0]          row_slack,
    output logic [11:0][15:0]    lane_least_slack,
    output logic                 return_error,

    // Flush of the prefetch buffers and lanes after a raster jump
    output logic                 lane_flush
);

  localparam int LANES = 12;
  localparam int PLAYERS = 4;
  localparam int LARGEST_ROW = 202;
  localparam int INDEX_AHEAD = 16;

  // Raster layout, with short fields for simulation
  localparam int FIELD2_START = ACTIVE_LINES + 24;
  localparam int FIELD1_ACTIVE = 21;
  localparam int FIELD2_ACTIVE = ACTIVE_LINES + 44;
  localparam int LAST_LINE = 2 * ACTIVE_LINES + 45;

  // Commands and player modes
  localparam logic [2:0] COMMAND_CUE = 3'd1, COMMAND_PLAY = 3'd2, COMMAND_LOOP = 3'd3,
                         COMMAND_STILL = 3'd4, COMMAND_STOP = 3'd5;
  localparam logic [2:0] MODE_STOP = 3'd0, MODE_PLAY = 3'd1, MODE_LOOP = 3'd2,
                         MODE_STILL = 3'd3, MODE_CUED = 3'd4;

  // Field entry fetches
  localparam logic [1:0] ENTRY_IDLE = 2'd0, ENTRY_WANTED = 2'd1, ENTRY_WAIT = 2'd2;
  localparam logic [1:0] FETCH_CUE = 2'd0, FETCH_ONE = 2'd1, FETCH_PAIR = 2'd2;

  // Read return kinds
  localparam logic [1:0] RETURN_ROW = 2'd0, RETURN_INDEX = 2'd1, RETURN_ENTRY = 2'd2;

  // Select decisions
  localparam logic [2:0] PICK_NONE = 3'd0, PICK_FORCED = 3'd1, PICK_ROW = 3'd2,
                         PICK_ENTRY = 3'd3, PICK_INDEX = 3'd4, PICK_HOST = 3'd5,
                         PICK_REFRESH = 3'd6;

  // ------------------------------------------------------------------
  // Raster line
  // ------------------------------------------------------------------

  logic [10:0] line_meta;
  logic [10:0] line_sync;
  logic [10:0] line_steady;
  logic [10:0] line;
  logic [10:0] line_previous;
  logic        line_changed;
  logic [10:0] line_new;
  logic        line_jumps;
  logic        line_starts_field;
  logic [1:0]  line_known;
  logic        boundary;
  logic        raster_parity;
  logic        rephase;
  logic [5:0]  lines_since_rephase;
  logic        holding;
  logic [3:0]  latch_field;
  logic        line_last;
  logic        line_first;

  function automatic logic [10:0] to_gray(logic [10:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [10:0] from_gray(logic [10:0] value);
    logic [10:0] result;
    result[10] = value[10];
    for (int i = 9; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  always_ff @(posedge clk_memory or posedge reset_memory) begin
    if (reset_memory) begin
      line_meta <= '0;
      line_sync <= '0;
      line_steady <= '0;
      line <= '0;
      line_previous <= '0;
      line_changed <= 1'b0;
      line_new <= '0;
      line_jumps <= 1'b0;
      line_starts_field <= 1'b0;
      line_known <= '0;
      line_last <= 1'b0;
      line_first <= 1'b0;
    end else begin
      if (line_changed && line_known != 2'd2)
        line_known <= line_known + 1'b1;
      line_meta <= raster_line;
      line_sync <= line_meta;
      line_steady <= line_sync;

      // Take a line number only when two samples agree. The wrap from the
      // last line to line 1 and a re-phase change several bits at once, so
      // one sample may mix the old and new numbers.
      if (line_sync == line_steady)
        line <= from_gray(line_steady);

      // Flag the last and first lines of a field in step with the line, from
      // the gray samples, so that the register bus gets them from flip-flops
      if (line_sync == line_steady) begin
        line_last <= line_steady == to_gray(11'(FIELD2_START - 1)) || line_steady == to_gray(11'(LAST_LINE));
        line_first <= line_steady == to_gray(11'd1) || line_steady == to_gray(11'(FIELD2_START));
      end
      line_previous <= line;
      line_changed <= line != line_previous;
      line_new <= line;
      line_jumps <= (line_known == 2'd2 || (line_changed && line_known == 2'd1))
                    && line != line_previous + 11'd1
                    && !(line == 11'd1 && line_previous == 11'(LAST_LINE));
      line_starts_field <= line == 11'd1 || line == 11'(FIELD2_START);
    end
  end

  // Find field starts and raster jumps, registered because they fan out to
  // every table. The first line seen after a reset is not a jump. The line
  // compares are formed a clock ahead, beside line_new, from the count of
  // known lines that line_known will hold.
  logic field_two_starts;
  logic jump_soon;
  logic boundary_soon;

  always_comb begin
    jump_soon = line_changed && line_jumps;
    boundary_soon = line_changed && !line_jumps && line_starts_field;
  end

  always_ff @(posedge clk_memory or posedge reset_memory) begin
    if (reset_memory) begin
      rephase <= 1'b0;
      boundary <= 1'b0;
      field_two_starts <= 1'b0;
    end else begin
      rephase <= jump_soon;
      boundary <= boundary_soon;
      field_two_starts <= line_new != 11'd1;
    end
  end

  // ------------------------------------------------------------------
  // Tables
  // ------------------------------------------------------------------

  // Player state
  logic [2:0]        mode [PLAYERS];
  logic              cued [PLAYERS];
  logic              pending_valid [PLAYERS];
  logic              pending_cue [PLAYERS];
  logic [2:0]        pending_mode [PLAYERS];
  logic [23:0]       pending_address [PLAYERS];
  logic [24:0]       clip_word [PLAYERS];
  logic [15:0]       field_count [PLAYERS];
  logic [15:0]       field [PLAYERS];
  logic [15:0]       planned [PLAYERS];
  logic              wrapped [PLAYERS];
  logic              repeating [PLAYERS];
  logic              resuming [PLAYERS];
  logic              none_shown [PLAYERS];
  logic              restarting [PLAYERS];
  logic [15:0]       advance_field [PLAYERS];
  logic              advance_end [PLAYERS];
  logic [15:0]       advance_offset [PLAYERS];
  logic              still_pair [PLAYERS];
  logic [15:0]       still_first [PLAYERS];
  logic [15:0]       still_second [PLAYERS];
  logic [15:0]       repeat_field [PLAYERS];
  logic [15:0]       last_field [PLAYERS];
  logic              repeat_allowed [PLAYERS];
  logic [1:0]        entry_state [PLAYERS];
  logic [1:0]        entry_kind [PLAYERS];
  logic [15:0]       entry_offset [PLAYERS];
  logic [1:0]        entry_length [PLAYERS];
  logic [1:0]        entry_word [PLAYERS];
  logic              active [PLAYERS];
  logic              held_off;
  logic [24:0]       index_base [PLAYERS];
  logic [9:0]        index_fetched [PLAYERS];
  logic [9:0]        index_arrived [PLAYERS];

  // Lane state
  logic [9:0]        next_row [LANES];
  // Room a lane needs before its next row: the words in flight and a
  // largest row
  logic [10:0]       room_needed [LANES];
  logic [7:0]        row_added [LANES];
  logic signed [15:0] least_slack [LANES];

  // Index words, sixteen rows per player
  logic [95:0]       index_table [PLAYERS * INDEX_AHEAD];

  // Refresh
  logic [9:0]        refresh_timer;
  logic              refresh_due;
  logic [3:0]        refresh_debt;
  logic              refresh_forced;

  // Issue register
  logic              issue_valid;

  // Take the controller's initialized flag through a register of our own,
  // because the controller sits beside its banks, far from the select.
  logic              initialized;

  (* keep *)
  always_ff @(posedge clk_memory or posedge reset_memory) begin
    if (reset_memory)
      initialized <= 1'b0;
    else
      initialized <= init_done;
  end

  // Refresh debt after this clock's interval and acknowledge
  logic [3:0]        refresh_debt_next;

  assign refresh_debt_next = refresh_debt - 4'(refresh_ack)
                             + 4'(initialized && refresh_due);

  // Form each player's next field numbers and entry offsets a clock ahead,
  // so that a field start only selects among them. The entry word of field
  // f lies 1 + f words after the descriptor.
  // After a still, a stop or an ended play, step on from the field last
  // shown, because planned then holds the still's first field or a field
  // that never went on air. A cued clip with nothing shown steps from all
  // ones to field 0, and its still shows frame 0.
  always_ff @(posedge clk_memory) begin
    for (int p = 0; p < PLAYERS; p++) begin
      logic [15:0] current, frame_first;
      current = !restarting[p] ? planned[p] : none_shown[p] ? '1 : field[p];
      frame_first = none_shown[p] ? '0 : {field[p][15:1], 1'b0};
      restarting[p] <= mode[p] != MODE_PLAY && mode[p] != MODE_LOOP;
      advance_field[p] <= current + 16'd1;
      advance_end[p] <= current + 16'd1 >= field_count[p];
      advance_offset[p] <= current + 16'd2;
      still_first[p] <= frame_first;
      still_second[p] <= frame_first | 16'd1;
      still_pair[p] <= (frame_first | 16'd1) < field_count[p];
      repeat_field[p] <= field_count[p] - 16'd2;
      last_field[p] <= field_count[p] - 16'd1;
      repeat_allowed[p] <= field_count[p] >= 16'd2;
    end
  end

  // ------------------------------------------------------------------
  // Select, one decision every eight clocks
  // ------------------------------------------------------------------

  logic [2:0]        select_phase;
  logic [LANES-1:0]  row_ready;
  logic [9:0]        row_key [LANES];
  logic [PLAYERS-1:0] index_ready;
  logic [4:0]        index_count [PLAYERS];
  logic [PLAYERS-1:0] entry_ready;
  logic              host_ready;
  logic              refresh_owed;
  logic              forced_seen;


  logic [2:0]        pick;
  logic [3:0]        pick_lane;
  logic [LANES-1:0]  pick_lane_hot;
  logic [9:0]        pick_row;
  logic [1:0]        pick_player;
  logic [PLAYERS-1:0] pick_player_hot;

  function automatic logic [1:0] player_of(logic [3:0] lane);
    case (lane)
      4'd0, 4'd1, 4'd2: return 2'd0;
      4'd3, 4'd4, 4'd5: return 2'd1;
      4'd6, 4'd7, 4'd8: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic [1:0] component_of(logic [3:0] lane);
    case (lane)
      4'd0, 4'd3, 4'd6, 4'd9: return 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  logic              in_field_two;
  assign in_field_two = line >= 11'(FIELD2_START);

  // Compare each lane's room beside its buffer in every clock. Stage 1 takes
  // the result registered in stage 0, which is the compare of stage 0.
  logic [LANES-1:0] room_ready;

  for (genvar l = 0; l < LANES; l++) begin : lane_room
    (* keep *)
    always_ff @(posedge clk_memory)
      room_ready[l] <= {1'b0, buffer_room[l]} >= room_needed[l];
  end

  // Register the row that a lane must pass to admit host writes, and the
  // lowest next row of each player, so that stage 0 only compares. A stale
  // lowest row only holds back index fetches.
  logic signed [11:0] admit_row;
  logic [9:0]         lowest_row [PLAYERS];

  always_ff @(posedge clk_memory) begin
    admit_row <= $signed({1'b0, line}) + $signed(12'(HOST_SLACK_LINES + 1))
                 - $signed({1'b0, in_field_two ? 11'(FIELD2_ACTIVE) : 11'(FIELD1_ACTIVE)});
    // Compare the three lanes in parallel and select once
    for (int p = 0; p < PLAYERS; p++) begin
      logic [9:0] first, second, third;
      first = next_row[3 * p];
      second = next_row[3 * p + 1];
      third = next_row[3 * p + 2];
      if (first <= second && first <= third)
        lowest_row[p] <= first;
      else if (second <= third)
        lowest_row[p] <= second;
      else
        lowest_row[p] <= third;
    end
  end

  // Stage 0: flag what is ready
  logic [9:0]         index_ahead [PLAYERS];
  logic [9:0]         index_remaining [PLAYERS];
  logic [PLAYERS-1:0] index_wanted;

  always_ff @(posedge clk_memory) begin
    if (select_phase == 3'd0) begin
      logic admitted;
      admitted = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        logic [1:0] p;
        p = player_of(4'(l));
        row_ready[l] <= active[p] && next_row[l] < 10'(ACTIVE_LINES)
                        && index_arrived[p] > next_row[l];
        row_key[l] <= next_row[l];
        if (active[p] && next_row[l] < 10'(ACTIVE_LINES)
            && $signed({2'b00, next_row[l]}) < admit_row)
          admitted = 1'b0;
      end
      for (int p = 0; p < PLAYERS; p++) begin
        index_ahead[p] <= index_fetched[p] - lowest_row[p];
        index_remaining[p] <= 10'(ACTIVE_LINES) - index_fetched[p];
        index_wanted[p] <= active[p] && index_fetched[p] < 10'(ACTIVE_LINES);
        entry_ready[p] <= entry_state[p] == ENTRY_WANTED;
      end
      host_ready <= host_write_valid && admitted;
      refresh_owed <= refresh_debt != 0;
      forced_seen <= refresh_forced;
    end
  end

  // Stage 1: size the index fetches

  always_ff @(posedge clk_memory) begin
    if (select_phase == 3'd1)
      for (int p = 0; p < PLAYERS; p++) begin
        index_ready[p] <= index_wanted[p] && index_ahead[p] <= 10'(INDEX_AHEAD / 2);
        index_count[p] <= index_remaining[p] < 10'(INDEX_AHEAD) - index_ahead[p]
                          ? 5'(index_remaining[p]) : 5'(10'(INDEX_AHEAD) - index_ahead[p]);
      end
  end

  // Stages 1 to 3: earliest deadline by a tournament of pairs, one compare
  // level a clock, ties going to the lower lane
  typedef struct packed {
    logic       valid;
    logic [3:0] lane;
    logic [9:0] key;
  } candidate_t;

  function automatic candidate_t earlier(candidate_t low, candidate_t high);
    return high.valid && (!low.valid || high.key < low.key) ? high : low;
  endfunction

  candidate_t pair_winner [6];
  candidate_t quad_winner [3];
  logic [2:0]       quad_valid;
  logic [2:0][9:0]  quad_key;
  logic       second_wins;
  logic       third_beats_first;
  logic       third_beats_second;

  always_ff @(posedge clk_memory) begin
    if (select_phase == 3'd1)
      for (int i = 0; i < 6; i++)
        pair_winner[i] <= earlier({row_ready[2 * i] && room_ready[2 * i], 4'(2 * i), row_key[2 * i]},
                                  {row_ready[2 * i + 1] && room_ready[2 * i + 1], 4'(2 * i + 1),
                                   row_key[2 * i + 1]});
    if (select_phase == 3'd2)
      for (int i = 0; i < 3; i++) begin
        candidate_t winner;
        winner = earlier(pair_winner[2 * i], pair_winner[2 * i + 1]);
        quad_winner[i] <= winner;
        quad_valid[i] <= winner.valid;
        quad_key[i] <= winner.key;
      end

    // Compare the three quarter winners pairwise, so that stage 4 only selects
    if (select_phase == 3'd3) begin
      second_wins <= quad_valid[1] && (!quad_valid[0] || quad_key[1] < quad_key[0]);
      third_beats_first <= quad_valid[2] && (!quad_valid[0] || quad_key[2] < quad_key[0]);
      third_beats_second <= quad_valid[2] && (!quad_valid[1] || quad_key[2] < quad_key[1]);
    end
  end

  // Stage 4: take the earliest row and rank the other requests
  logic       row_found;
  logic [2:0] pick_other;

  always_ff @(posedge clk_memory) begin
    if (select_phase == 3'd4) begin
      candidate_t winner;
      if (second_wins)
        winner = third_beats_second ? quad_winner[2] : quad_winner[1];
      else
        winner = third_beats_first ? quad_winner[2] : quad_winner[0];
      row_found <= winner.valid;
      pick_lane <= winner.lane;
      for (int l = 0; l < LANES; l++)
        pick_lane_hot[l] <= winner.lane == 4'(l);
      pick_row <= winner.key;

      begin
        logic [1:0] chosen;
        chosen = '0;
        for (int p = PLAYERS - 1; p >= 0; p--)
          if (entry_ready[p] || (entry_ready == '0 && index_ready[p]))
            chosen = 2'(p);
        pick_player <= chosen;
        for (int p = 0; p < PLAYERS; p++)
          pick_player_hot[p] <= chosen == 2'(p);
      end

      if (entry_ready != '0)
        pick_other <= PICK_ENTRY;
      else if (index_ready != '0)
        pick_other <= PICK_INDEX;
      else if (host_ready)
        pick_other <= PICK_HOST;
      else if (refresh_owed)
        pick_other <= PICK_REFRESH;
      else
        pick_other <= PICK_NONE;
    end
  end

  // Stage 5: pick the request, which is first used in stage 6
  logic pick_is_row;

  always_ff @(posedge clk_memory) begin
    if (select_phase == 3'd5) begin
      pick_is_row <= !forced_seen && row_found;
      if (forced_seen)
        pick <= PICK_FORCED;
      else if (row_found)
        pick <= PICK_ROW;
      else
        pick <= pick_other;
    end
  end

  // ------------------------------------------------------------------
  // Read returns, in issue order
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [1:0]  kind;
    logic [3:0]  lane;
    logic [1:0]  player;
    logic [7:0]  length;
    logic [4:0]  tag;
    logic [9:0]  row;
  } return_t;

  return_t     return_queue [16];
  logic [4:0]  return_write;
  logic [4:0]  return_read;
  return_t     returning;
  return_t     return_push_entry;
  logic        return_push;

  assign returning = return_queue[return_read[3:0]];

  // Register each returned word with its queue entry before it is used
  logic        back_valid;
  logic [95:0] back_data;
  logic        back_first;
  logic        back_last;
  logic [4:0]  back_tag;
  return_t     back;

  // Decode the player of an index word beside the word itself, so that each
  // player's arrival count steps without a player select in front of it
  logic [PLAYERS-1:0] index_landing;

  always_ff @(posedge clk_memory or posedge reset_memory) begin
    if (reset_memory) begin
      back_valid <= 1'b0;
      index_landing <= '0;
    end else begin
      back_valid <= read_valid;
      for (int p = 0; p < PLAYERS; p++)
        index_landing[p] <= read_valid && returning.kind == RETURN_INDEX && returning.player == 2'(p);
    end
  end

  // Hand field entry words to their player
  logic [PLAYERS-1:0] entry_arrived;
  logic [39:0]        entry_data;
  logic               entry_last;
  logic               entry_on_parity;

  always_ff @(posedge clk_memory or posedge reset_memory) begin
    if (reset_memory)
      entry_arrived <= '0;
    else
      for (int p = 0; p < PLAYERS; p++)
        entry_arrived[p] <= back_valid && back.kind == RETURN_ENTRY && back.player == 2'(p);
  end

  always_ff @(posedge clk_memory) begin
    entry_data <= {back_data[47:32], back_data[23:0]};
    entry_last <= back_last;
    entry_on_parity <= back_data[24] == raster_parity;
  end

  // Decide each player's next field start a clock ahead
  // Form the decision from the values that the player tables will hold in
  // the latch clock, so that the latch only selects. Field starts are a line
  // apart, which keeps a latch out of the clock that forms the decision.
  logic [2:0]        latch_mode [PLAYERS];
  logic [24:0]       latch_clip [PLAYERS];
  logic              latch_stop [PLAYERS];
  logic              latch_cue [PLAYERS];
  logic              latch_still [PLAYERS];
  logic              latch_resume [PLAYERS];
  logic              latch_play [PLAYERS];

  always_ff @(posedge clk_memory or posedge reset_memory) begin
    if (reset_memory) begin
      for (int p = 0; p < PLAYERS; p++) begin
        latch_mode[p] <= MODE_STOP;
        latch_clip[p] <= '0;
        latch_stop[p] <= 1'b1;
        latch_cue[p] <= 1'b0;
        latch_still[p] <= 1'b0;
        latch_resume[p] <= 1'b0;
        latch_play[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < PLAYERS; p++) begin
        logic       valid_after, cue_after, cued_after, resuming_after;
        logic [2:0] command_mode_after, next_mode;
        logic [23:0] address_after;
        logic       next_cue;

        // Apply this clock's command to the pending one
        valid_after = pending_valid[p] || player_command_valid[p];
        cue_after = pending_cue[p];
        command_mode_after = pending_mode[p];
        address_after = pending_address[p];
        if (player_command_valid[p]) begin
          case (player_command[p])
            COMMAND_CUE: begin
              cue_after = 1'b1;
              address_after = player_clip_address[p];
              command_mode_after = MODE_PLAY;
            end
            COMMAND_PLAY: command_mode_after = MODE_PLAY;
            COMMAND_LOOP: command_mode_after = MODE_LOOP;
            COMMAND_STILL: command_mode_after = MODE_STILL;
            COMMAND_STOP: begin
              cue_after = 1'b0;
              command_mode_after = MODE_STOP;
            end
            default: ;
          endcase
        end

        // Apply this clock's entry word to the cue and resume flags
        cued_after = cued[p] && !(entry_arrived[p] && !held_off && entry_kind[p] == FETCH_CUE
                                  && entry_word[p] != 2'd0 && entry_on_parity);
        resuming_after = resuming[p] && !(entry_arrived[p] && !held_off && entry_kind[p] == FETCH_ONE
                                          && (entry_on_parity || repeating[p]));

        // Decide the latch from them
        next_mode = valid_after ? command_mode_after : mode[p];
        next_cue = (valid_after && cue_after) || (cued_after && next_mode != MODE_STOP);
        latch_mode[p] <= next_mode;
        latch_clip[p] <= valid_after && cue_after ? {address_after, 1'b0} : clip_word[p];
        latch_stop[p] <= next_mode == MODE_STOP;
        latch_cue[p] <= next_mode != MODE_STOP && next_cue;
        latch_still[p] <= next_mode == MODE_STILL && !next_cue;
        latch_resume[p] <= next_mode != MODE_STOP && next_mode != MODE_STILL && !next_cue
                           && resuming_after;
        latch_play[p] <= next_mode == MODE_PLAY;
      end
    end
  end

`ifndef SYNTHESIS
  // Check that no field latch falls in the clock that forms a decision
  always_ff @(posedge clk_memory)
    for (int p = 0; p < PLAYERS; p++)
      if (latch_field[p] && boundary_soon)
        $error("scheduler: field latch of player %0d beside the next field start", p);
`endif

  always_ff @(posedge clk_memory) begin
    back_data <= read_data;
    back_first <= read_first;
    back_last <= read_last;
    back_tag <= read_tag;
    back <= returning;
  end

  always_ff @(posedge clk_memory) begin
    if (return_push)
      return_queue[return_write[3:0]] <= return_push_entry;
  end

  // Route read data to the buffers and the index table
  always_ff @(posedge clk_memory or posedge reset_memory) begin
    if (reset_memory) begin
      buffer_write <= '0;
    end else begin
      buffer_write <= '0;
      if (back_valid && back.kind == RETURN_ROW)
        buffer_write[back.lane] <= 1'b1;
    end
  end

  always_ff @(posedge clk_memory) begin
    buffer_data <= {3'b000, back_first ? back.length : 8'd0, back_first, back_data};
  end

  always_ff @(posedge clk_memory) begin
    if (back_valid && back.kind == RETURN_INDEX)
      index_table[{back.player, index_arrived[back.player][3:0]}] <= back_data;
  end

  // Measure the slack of every row when its last word lands, in memory
  // clocks before the start of its deadline line. The sum is pipelined over
  // three clocks, and a fourth copies it beside the lanes.
  logic [12:0]        line_clocks;
  logic signed [11:0] deadline_offset;
  logic [12:0]        line_length;
  logic               line_whole;
  logic [3:0]         slack_valid;
  logic [3:0]         slack_lane [4];
  logic signed [11:0] slack_lines;
  logic [12:0]        slack_clocks [2];
  logic [1:0]         slack_clamp;
  logic signed [17:0] slack_product;
  logic signed [15:0] slack;
  logic signed [15:0] player_slack [PLAYERS];

  always_ff @(posedge clk_memory or posedge reset_memory) begin
    if (reset_memory) begin
      line_clocks <= '0;
      deadline_offset <= '0;
      line_length <= 13'd3707;
      line_whole <= 1'b0;
      slack_valid <= '0;
    end else begin
      // Measure a line only between two steps of one line, so that the
      // partial line after a reset or a raster jump is never taken. The
      // deadline offset steps with the count, two clocks after line itself,
      // so that a row landing in between is not measured against the old
      // line's clocks.
      if (line_changed) begin
        line_clocks <= '0;
        deadline_offset <= $signed(12'(line_new >= 11'(FIELD2_START) ? FIELD2_ACTIVE : FIELD1_ACTIVE))
                           - $signed({1'b0, line_new});
        line_whole <= !jump_soon;
        if (line_whole && line_known == 2'd2 && !jump_soon)
          line_length <= line_clocks + 1'b1;
      end else if (line_clocks != '1) begin
        line_clocks <= line_clocks + 1'b1;
      end
      slack_valid <= {slack_valid[2:0], back_valid && back_last && back.kind == RETURN_ROW && !held_off};
    end
  end

  always_ff @(posedge clk_memory) begin
    // Take the lines to the deadline, which is the line that shows the row
    slack_lane[0] <= back.lane;
    slack_lines <= $signed({2'b00, back.row}) + deadline_offset;
    slack_clocks[0] <= line_clocks;

    // Scale them by the line length, by shifts because only -1 to 7 lines
    // are not saturated
    slack_lane[1] <= slack_lane[0];
    slack_clocks[1] <= slack_clocks[0];
    slack_clamp <= {slack_lines > 12'sd7, slack_lines < -12'sd1};
    if (slack_lines == -12'sd1)
      slack_product <= -$signed({5'd0, line_length});
    else
      slack_product <= $signed((slack_lines[0] ? {5'd0, line_length} : 18'd0)
                               + (slack_lines[1] ? {4'd0, line_length, 1'b0} : 18'd0)
                               + (slack_lines[2] ? {3'd0, line_length, 2'b0} : 18'd0));

    slack_lane[2] <= slack_lane[1];
    slack_lane[3] <= slack_lane[2];
  end

  // Subtract the clocks already gone and saturate
  always_ff @(posedge clk_memory) begin
    logic signed [17:0] value;
    value = slack_product - $signed({5'd0, slack_clocks[1]});
    if (slack_clamp[1] || value > 18'sh07FFF)
      slack <= 16'sh7FFF;
    else if (slack_clamp[0] || value < -18'sh08000)
      slack <= -16'sh8000;
    else
      slack <= 16'(value);
  end

  // Copy the slack once more per player, kept beside its three lanes'
  // compares, and hold it a clock for the update after the compare
  logic [LANES-1:0]   slack_lower;
  logic signed [15:0] player_slack_held [PLAYERS];

  for (genvar p = 0; p < PLAYERS; p++) begin : player_copy
    (* keep *)
    always_ff @(posedge clk_memory) begin
      player_slack[p] <= slack;
      player_slack_held[p] <= player_slack[p];
    end
  end

  // ------------------------------------------------------------------
  // Main state
  // ------------------------------------------------------------------

  // Stage 5: read the picked lane's index entry
  logic [95:0] index_word;
  logic [23:0] row_address;
  logic [7:0]  row_length;

  assign index_word = index_table[{player_of(pick_lane), pick_row[3:0]}];

  logic [31:0] lane_entry;
  logic [24:0] entry_request_address;
  logic [24:0] index_request_address;
  logic [7:0]  lane_length;

  // Decide in stage 6 whether stage 7 acts, from the values that the stage 7
  // terms will take: no restart of the select, the issue register free after
  // this clock's hand-over, and no forced refresh after this clock's debt.
  logic        select_restart;
  logic        decide_next;
  logic        decide;

  assign select_restart = boundary_soon || jump_soon || boundary || rephase;
  assign decide_next = select_phase == 3'd6 && !select_restart && initialized
                       && !(issue_valid && !request_ready);

  always_ff @(posedge clk_memory or posedge reset_memory) begin
    if (reset_memory)
      decide <= 1'b0;
    else
      decide <= decide_next;
  end

  // Hold a bad length inside the buffer's accounting
  always_comb begin
    if (lane_entry[31:24] < 8'd2)
      lane_length = 8'd2;
    else if (lane_entry[31:24] > 8'(LARGEST_ROW))
      lane_length = 8'(LARGEST_ROW);
    else
      lane_length = lane_entry[31:24];
  end

  // Give each lane its own registered issue flag and copy of the row length,
  // so that the act decision reaches the twelve room counts from flip-flops
  // placed beside them. The length copy is loaded every clock and holds the
  // stage 6 length in stage 7.
  logic [LANES-1:0] lane_issue;
  logic [7:0]       lane_issue_length [LANES];

  for (genvar l = 0; l < LANES; l++) begin : lane_act
    (* keep *)
    always_ff @(posedge clk_memory or posedge reset_memory) begin
      if (reset_memory)
        lane_issue[l] <= 1'b0;
      else
        lane_issue[l] <= decide_next && pick_is_row && pick_lane_hot[l]
                         && refresh_debt_next < 4'(REFRESH_POSTPONE);
    end

    (* keep *)
    always_ff @(posedge clk_memory)
      lane_issue_length[l] <= lane_length;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++)
      row_added[l] = lane_issue[l] ? lane_issue_length[l] : 8'd0;
  end

  // Select the picked player's address terms in stage 5 and add them in
  // stage 6, so that no player select runs into an adder
  logic [24:0] entry_base;
  logic [15:0] entry_step;
  logic [24:0] index_start;
  logic [9:0]  index_step;

  always_ff @(posedge clk_memory) begin
    if (select_phase == 3'd5) begin
      entry_base <= clip_word[pick_player];
      entry_step <= entry_offset[pick_player];
      index_start <= index_base[pick_player];
      index_step <= index_fetched[pick_player];
    end
    if (select_phase == 3'd6) begin
      entry_request_address <= entry_base + 25'(entry_step);
      index_request_address <= index_start + 25'(index_step);
    end

    if (select_phase == 3'd5)
      case (component_of(pick_lane))
        2'd0: lane_entry <= index_word[31:0];
        2'd1: lane_entry <= index_word[63:32];
        default: lane_entry <= index_word[95:64];
      endcase

    // Stage 6: take the row's address and length
    if (select_phase == 3'd6) begin
      row_address <= lane_entry[23:0];
      row_length <= lane_length;
    end
  end

  always_ff @(posedge clk_memory or posedge reset_memory) begin
    if (reset_memory) begin
      select_phase <= '0;
      issue_valid <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_length <= '0;
      request_tag <= '0;
      host_write_ready <= 1'b0;
      refresh_request <= 1'b0;
      refresh_timer <= 10'(REFRESH_INTERVAL - 1);
      refresh_due <= 1'b0;
      refresh_debt <= '0;
      refresh_forced <= 1'b0;
      return_write <= '0;
      return_read <= '0;
      return_push <= 1'b0;
      return_push_entry <= '0;
      return_error <= 1'b0;
      held_off <= 1'b0;
      lines_since_rephase <= '0;
      for (int p = 0; p < PLAYERS; p++) begin
        mode[p] <= MODE_STOP;
        cued[p] <= 1'b0;
        pending_valid[p] <= 1'b0;
        pending_cue[p] <= 1'b0;
        pending_mode[p] <= MODE_STOP;
        pending_address[p] <= '0;
        clip_word[p] <= '0;
        field_count[p] <= '0;
        field[p] <= '0;
        planned[p] <= '0;
        wrapped[p] <= 1'b0;
        repeating[p] <= 1'b0;
        resuming[p] <= 1'b0;
        none_shown[p] <= 1'b1;
        entry_state[p] <= ENTRY_IDLE;
        entry_kind[p] <= FETCH_CUE;
        entry_offset[p] <= '0;
        entry_length[p] <= '0;
        entry_word[p] <= '0;
        active[p] <= 1'b0;
        index_base[p] <= '0;
        index_fetched[p] <= '0;
        index_arrived[p] <= '0;
      end
      for (int l = 0; l < LANES; l++) begin
        next_row[l] <= 10'(ACTIVE_LINES);
        room_needed[l] <= 11'(LARGEST_ROW);
        least_slack[l] <= 16'sh7FFF;
      end
      slack_lower <= '0;
    end else begin
      host_write_ready <= 1'b0;
      return_push <= 1'b0;

      // Hand the issue register to the controller
      if (issue_valid && request_ready)
        issue_valid <= 1'b0;

      // Count refresh intervals and pay them on acknowledge
      begin
        if (refresh_ack)
          refresh_request <= 1'b0;
        // Flag a clock ahead the clock in which the timer reads zero
        if (!initialized || refresh_due)
          refresh_timer <= 10'(REFRESH_INTERVAL - 1);
        else
          refresh_timer <= refresh_timer - 1'b1;
        refresh_due <= initialized && refresh_timer == 10'd1;
        refresh_debt <= refresh_debt_next;
        refresh_forced <= refresh_debt_next >= 4'(REFRESH_POSTPONE);
      end

      // Latch player commands for the next boundary
      for (int p = 0; p < PLAYERS; p++) begin
        if (player_command_valid[p]) begin
          pending_valid[p] <= 1'b1;
          case (player_command[p])
            COMMAND_CUE: begin
              pending_cue[p] <= 1'b1;
              pending_address[p] <= player_clip_address[p];
              pending_mode[p] <= MODE_PLAY;
            end
            COMMAND_PLAY: pending_mode[p] <= MODE_PLAY;
            COMMAND_LOOP: pending_mode[p] <= MODE_LOOP;
            COMMAND_STILL: pending_mode[p] <= MODE_STILL;
            COMMAND_STOP: begin
              pending_cue[p] <= 1'b0;
              pending_mode[p] <= MODE_STOP;
            end
            default: ;
          endcase
        end
      end

      // Land row words, releasing their room in the clock that the buffer
      // counts them, so that no word is free twice
      for (int l = 0; l < LANES; l++)
        room_needed[l] <= room_needed[l] + 11'(row_added[l]) - 11'(buffer_write[l]);

      // Take index and field entry words
      if (read_valid && read_last)
        return_read <= return_read + 1'b1;
      if (back_valid) begin
        if (back_tag != back.tag)
          return_error <= 1'b1;
      end
      for (int p = 0; p < PLAYERS; p++)
        if (index_landing[p])
          index_arrived[p] <= index_arrived[p] + 1'b1;

      // Take field entry words, one clock after they return. An entry that
      // was fetched before a raster jump lands while the players are held
      // off and is dropped, because its field has been abandoned.
      for (int p = 0; p < PLAYERS; p++) begin
        if (entry_arrived[p] && !held_off) begin
          entry_word[p] <= entry_word[p] + 1'b1;
          if (entry_last)
            entry_state[p] <= ENTRY_IDLE;

          case (entry_kind[p])
            FETCH_CUE: begin
              if (entry_word[p] == 2'd0) begin
                field_count[p] <= entry_data[39:24];
              end else if (entry_on_parity) begin
                active[p] <= 1'b1;
                cued[p] <= 1'b0;
                none_shown[p] <= 1'b0;
                field[p] <= '0;
                index_base[p] <= {entry_data[23:0], 1'b0};
              end
            end
            FETCH_ONE: begin
              if (entry_on_parity || repeating[p]) begin
                active[p] <= 1'b1;
                resuming[p] <= 1'b0;
                none_shown[p] <= 1'b0;
                field[p] <= planned[p];
                index_base[p] <= {entry_data[23:0], 1'b0};
                if (repeating[p])
                  planned[p] <= last_field[p];
              end else if (wrapped[p] && repeat_allowed[p] && !resuming[p]) begin
                // Show field N-2 once more, so that field 0 follows on its own parity
                planned[p] <= repeat_field[p];
                repeating[p] <= 1'b1;
                entry_offset[p] <= last_field[p];
                entry_length[p] <= 2'd1;
                entry_word[p] <= '0;
                entry_state[p] <= ENTRY_WANTED;
              end
            end
            default: begin
              if (entry_on_parity) begin
                active[p] <= 1'b1;
                none_shown[p] <= 1'b0;
                field[p] <= planned[p] + 16'(entry_word[p]);
                index_base[p] <= {entry_data[23:0], 1'b0};
              end
            end
          endcase
        end
      end

      // Keep the least slack of each lane, comparing in one clock and taking
      // the held copy in the next. Rows end at least two clocks apart, so no
      // compare misses the update before it.
      for (int l = 0; l < LANES; l++) begin
        slack_lower[l] <= slack_valid[3] && slack_lane[3] == 4'(l)
                          && player_slack[l / 3] < least_slack[l];
        if (slack_lower[l])
          least_slack[l] <= player_slack_held[l / 3];
      end

      // Advance the select sequence, one decision every eight clocks
      select_phase <= select_phase + 1'b1;

      // Act on the decision
      if (decide) begin
        case (pick)
          PICK_FORCED, PICK_REFRESH: begin
            if (!refresh_request && refresh_debt != 0)
              refresh_request <= 1'b1;
          end

          PICK_ROW: begin
            if (!refresh_forced) begin
              issue_valid <= 1'b1;
              request_write <= 1'b0;
              request_address <= {row_address, 1'b0};
              request_length <= 9'(row_length);
              request_tag <= 5'(pick_lane);
              return_push <= 1'b1;
              return_push_entry <= {RETURN_ROW, pick_lane, player_of(pick_lane), row_length,
                                    5'(pick_lane), pick_row};
              next_row[pick_lane] <= pick_row + 1'b1;
            end
          end

          PICK_ENTRY: begin
            if (!refresh_forced) begin
              issue_valid <= 1'b1;
              request_write <= 1'b0;
              request_address <= entry_request_address;
              request_length <= 9'(entry_length[pick_player]);
              request_tag <= {3'b011, pick_player};
              return_push <= 1'b1;
              return_push_entry <= {RETURN_ENTRY, 4'd0, pick_player,
                                    8'(entry_length[pick_player]), 3'b011, pick_player, 10'd0};
              for (int p = 0; p < PLAYERS; p++)
                if (pick_player_hot[p])
                  entry_state[p] <= ENTRY_WAIT;
            end
          end

          PICK_INDEX: begin
            if (!refresh_forced) begin
              issue_valid <= 1'b1;
              request_write <= 1'b0;
              request_address <= index_request_address;
              request_length <= 9'(index_count[pick_player]);
              request_tag <= {3'b011, pick_player};
              return_push <= 1'b1;
              return_push_entry <= {RETURN_INDEX, 4'd0, pick_player,
                                    8'(index_count[pick_player]), 3'b011, pick_player, 10'd0};
              for (int p = 0; p < PLAYERS; p++)
                if (pick_player_hot[p])
                  index_fetched[p] <= index_fetched[p] + 10'(index_count[p]);
            end
          end

          PICK_HOST: begin
            if (!refresh_forced && host_write_valid) begin
              issue_valid <= 1'b1;
              request_write <= 1'b1;
              request_address <= host_write_address;
              request_length <= 9'(host_write_length);
              request_tag <= 5'd16;
              host_write_ready <= 1'b1;
            end
          end

          default: ;
        endcase
      end

      if (return_push)
        return_write <= return_write + 1'b1;
      if (return_write - return_read > 5'd16 || (write_data_ready && !host_data_valid))
        return_error <= 1'b1;

      // Restart the select sequence on a field start or a raster jump, a
      // clock before the tables change and again after, so that no decision
      // made on the old field is acted on
      if (boundary_soon || jump_soon || boundary || rephase)
        select_phase <= '0;

      // Count lines after a raster jump
      if (rephase) begin
        held_off <= 1'b1;
        lines_since_rephase <= '0;
      end else if (line_changed && held_off && lines_since_rephase < 6'(REPHASE_LINES))
        lines_since_rephase <= lines_since_rephase + 1'b1;

      // Abandon the fields in progress on a raster jump
      if (rephase) begin
        for (int p = 0; p < PLAYERS; p++) begin
          active[p] <= 1'b0;
          if (entry_state[p] == ENTRY_WANTED)
            entry_state[p] <= ENTRY_IDLE;
        end
        for (int l = 0; l < LANES; l++)
          next_row[l] <= 10'(ACTIVE_LINES);
      end

      // Latch every player's next field at a field start
      if (boundary && !holding)
        held_off <= 1'b0;
      for (int p = 0; p < PLAYERS; p++) begin
        if (latch_field[p]) begin
          // Keep a command that arrives in the latch clock for the next boundary
          pending_valid[p] <= player_command_valid[p];
          pending_cue[p] <= player_command_valid[p] && player_command[p] == COMMAND_CUE;
          mode[p] <= latch_mode[p];
          clip_word[p] <= latch_clip[p];
          active[p] <= 1'b0;
          wrapped[p] <= 1'b0;
          repeating[p] <= 1'b0;
          resuming[p] <= 1'b0;
          index_fetched[p] <= '0;
          index_arrived[p] <= '0;
          entry_word[p] <= '0;
          entry_state[p] <= ENTRY_IDLE;

          if (latch_stop[p]) begin
            cued[p] <= 1'b0;
          end else if (latch_cue[p]) begin
            cued[p] <= 1'b1;
            none_shown[p] <= 1'b1;
            planned[p] <= '0;
            entry_kind[p] <= FETCH_CUE;
            entry_offset[p] <= '0;
            entry_length[p] <= 2'd2;
            entry_state[p] <= ENTRY_WANTED;
          end else if (latch_still[p]) begin
            planned[p] <= still_first[p];
            entry_kind[p] <= FETCH_PAIR;
            entry_offset[p] <= still_second[p];
            entry_length[p] <= still_pair[p] ? 2'd2 : 2'd1;
            entry_state[p] <= ENTRY_WANTED;
          end else if (latch_resume[p]) begin
            // Fetch the same field again after a parity miss, so that the
            // resume waits one field rather than stepping through the clip
            entry_kind[p] <= FETCH_ONE;
            entry_length[p] <= 2'd1;
            entry_state[p] <= ENTRY_WANTED;
            resuming[p] <= 1'b1;
          end else if (advance_end[p] && latch_play[p]) begin
            mode[p] <= MODE_STOP;
          end else begin
            entry_kind[p] <= FETCH_ONE;
            entry_length[p] <= 2'd1;
            entry_state[p] <= ENTRY_WANTED;
            // Take a start from a still or a stop as a resume, so that a
            // field off parity waits a field and a wrap repeats no field N-2
            resuming[p] <= held_off || restarting[p];
            if (advance_end[p]) begin
              planned[p] <= '0;
              wrapped[p] <= 1'b1;
              entry_offset[p] <= 16'd1;
            end else begin
              planned[p] <= advance_field[p];
              entry_offset[p] <= advance_offset[p];
            end
          end
        end
      end
      for (int l = 0; l < LANES; l++)
        if (latch_field[l / 3])
          next_row[l] <= '0;
    end
  end

  // Hold the players off until 40 lines after a raster jump
  // The hold and the field latches below are registered beside the count, so
  // a boundary k lines after the jump sees the count of line k - 1. Both
  // compare one line short, which releases the boundary exactly 40 lines on.
  always_ff @(posedge clk_memory or posedge reset_memory) begin
    if (reset_memory)
      holding <= 1'b0;
    else
      holding <= held_off && lines_since_rephase < 6'(REPHASE_LINES - 1);
  end

  // Flush the prefetch buffers and lanes two lines after a raster jump
  // Every read issued before the jump has landed by then, so no row of an
  // abandoned field can reach a lane after the flush.
  always_ff @(posedge clk_memory or posedge reset_memory) begin
    if (reset_memory)
      lane_flush <= 1'b0;
    else
      lane_flush <= held_off && line_changed && lines_since_rephase == 6'd1;
  end

  // Give each player its own copy of the field latch (boundary && !holding),
  // formed from the terms a clock ahead, so that no one flag drives every
  // player table
  for (genvar p = 0; p < PLAYERS; p++) begin : player_latch
    (* keep *)
    always_ff @(posedge clk_memory or posedge reset_memory) begin
      if (reset_memory)
        latch_field[p] <= 1'b0;
      else
        latch_field[p] <= boundary_soon && !(held_off && lines_since_rephase < 6'(REPHASE_LINES - 1));
    end
  end

  // New raster field parity, 0 for the field that starts at line 1
  always_ff @(posedge clk_memory or posedge reset_memory) begin
    if (reset_memory)
      raster_parity <= 1'b0;
    else if (boundary)
      raster_parity <= field_two_starts;
  end

  // Present the issue register and pass host data through
  assign request_valid = issue_valid;
  assign write_data = host_data;
  assign host_data_ready = write_data_ready;
  assign host_write_done = write_done && write_done_tag >= 5'd16;

  // Report each row's slack for the register bus
  assign row_slack_valid = slack_valid[2];
  assign row_slack_lane = slack_lane[2];
  assign row_slack = slack;

  // Report the raster and the boundaries that latch the players
  assign field_line = line;
  assign field_last_line = line_last;
  assign field_first_line = line_first;

`ifndef SYNTHESIS
  // Check the line flags against the line itself
  always_ff @(posedge clk_memory) begin
    if (line_last != (line == 11'(FIELD2_START - 1) || line == 11'(LAST_LINE))
        || line_first != (line == 11'd1 || line == 11'(FIELD2_START)))
      $error("scheduler: line flags disagree with line %0d", line);
  end
`endif
  assign field_boundary = boundary;
  assign field_latched = boundary && !holding;

  // Report the players
  always_comb begin
    for (int p = 0; p < PLAYERS; p++) begin
      logic signed [15:0] lowest;
      lowest = least_slack[3 * p];
      for (int c = 1; c < 3; c++)
        if (least_slack[3 * p + c] < lowest)
          lowest = least_slack[3 * p + c];
      player_least_slack[p] = lowest;
      player_field[p] = none_shown[p] ? '0 : field[p];
      player_on_air[p] = active[p];
      player_state[p] = cued[p] && !active[p] ? MODE_CUED : mode[p];
    end
    for (int l = 0; l < LANES; l++)
      lane_least_slack[l] = least_slack[l];
  end

endmodule
