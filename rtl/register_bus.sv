// Host register bus

module register_bus #(
    parameter int PLAYERS = 4
) (
    input  logic        clk_memory,
    input  logic        reset_memory,
    input  logic        reset_power_on,
    input  logic        clk_pixel,
    // The link counts follow the pixel reset level as data on purpose
    /* verilator lint_off SYNCASYNCNET */
    input  logic        reset_pixel,
    /* verilator lint_on SYNCASYNCNET */

    input  logic        register_write,
    input  logic        register_read,
    input  logic [9:0]  register_address,
    input  logic [31:0] register_write_data,
    output logic [31:0] register_read_data,
    output logic        register_read_valid,

    input  logic        memory_ready,
    input  logic        protocol_error,
    input  logic        import_lost,
    output logic [3:0]  reset_request,
    output logic        import_lost_clear,
    output logic [7:0]  import_clear_epoch,
    input  logic [7:0]  import_loss_count,
    input  logic [31:0] import_words_written,
    input  logic [15:0] import_writes_outstanding,

    output logic [PLAYERS-1:0]       player_command_valid,
    output logic [PLAYERS-1:0][2:0]  player_command,
    output logic [PLAYERS-1:0][23:0] player_clip_address,
    input  logic                     field_last_line,
    input  logic                     field_first_line,
    input  logic                     field_boundary,
    input  logic [PLAYERS-1:0][2:0]  player_state,
    input  logic [PLAYERS-1:0][15:0] player_field,
    input  logic                     row_slack_valid,
    input  logic [3:0]               row_slack_lane,
    input  logic [15:0]              row_slack,

    output logic        flash_register_write,
    output logic        flash_register_read,
    output logic [7:0]  flash_register_address,
    output logic [31:0] flash_register_write_data,
    input  logic [31:0] flash_register_read_data,

    input  logic        link_locked,
    input  logic        link_present,
    input  logic        link_rate,
    input  logic        holdover,
    input  logic        training_failed,
    input  logic        rate_unsupported,
    input  logic        sclk_aligned,
    input  logic        genlock_locked,
    input  logic [15:0] genlock_steering,
    input  logic [15:0] genlock_phase,
    input  logic [PLAYERS-1:0][15:0] underrun_count,
    input  logic [7:0]  commits_applied,
    input  logic [5:0][15:0] link_counts,
    output logic        link_count_clear,

    output logic        seen_link_locked,
    output logic        seen_holdover,
    output logic        seen_genlock_locked,

    output logic        background_enable,
    output logic [1:0]  clean1_select,
    output logic [1:0]  clean2_select,
    output logic [PLAYERS-1:0][9:0]  key_clip,
    output logic [PLAYERS-1:0][11:0] key_gain,
    output logic [PLAYERS-1:0][10:0] key_opacity,
    output logic [PLAYERS-1:0]       layer_enable,
    output logic [PLAYERS-1:0]       key_source,
    output logic [PLAYERS-1:0][19:0] key_colour,
    output logic [7:0]               committed_count
);

    localparam logic [31:0] IDENTIFICATION = 32'h434C5053;
    localparam logic [31:0] VERSION        = 32'h0001_0002;

    localparam logic [9:0] ADDRESS_ID             = 10'h000;
    localparam logic [9:0] ADDRESS_VERSION        = 10'h001;
    localparam logic [9:0] ADDRESS_STATUS         = 10'h002;
    localparam logic [9:0] ADDRESS_STICKY_CLEAR   = 10'h003;
    localparam logic [9:0] ADDRESS_CONTROL        = 10'h004;
    localparam logic [9:0] ADDRESS_OUTPUT_SELECT  = 10'h005;
    localparam logic [9:0] ADDRESS_GENLOCK        = 10'h006;
    localparam logic [9:0] ADDRESS_IMPORT_WORDS   = 10'h007;
    localparam logic [9:0] ADDRESS_IMPORT_PENDING = 10'h008;
    localparam logic [9:0] ADDRESS_RESET_REQUEST  = 10'h009;
    localparam logic [9:0] ADDRESS_COMMIT         = 10'h00A;
    localparam logic [9:0] ADDRESS_LINK_CHECKS    = 10'h00B;
    localparam logic [9:0] ADDRESS_LINK_TIMING    = 10'h00C;
    localparam logic [9:0] ADDRESS_LINK_TRAINING  = 10'h00D;
    localparam logic [9:0] ADDRESS_COUNT_CLEAR    = 10'h00E;

    // BT.709 100% green at 10 bits, Cr0 above Cb0
    localparam logic [19:0] KEY_COLOUR_RESET = {10'd105, 10'd167};

    localparam logic [2:0] COMMAND_CUE  = 3'd1;
    localparam logic [2:0] COMMAND_PLAY = 3'd2;
    localparam logic [2:0] COMMAND_STOP = 3'd5;


    localparam int STATUS_WIDTH = 6 * 16 + 8 + 32 + 8;

    // Memory-domain register file, keyer settings staged
    logic                      control_background;
    logic [1:0]                select_clean1;
    logic [1:0]                select_clean2;
    logic [PLAYERS-1:0][9:0]   clip_value;
    logic [PLAYERS-1:0][11:0]  gain_value;
    logic [PLAYERS-1:0][10:0]  opacity_value;
    logic [PLAYERS-1:0]        enable_value;
    logic [PLAYERS-1:0]        source_value;
    logic [PLAYERS-1:0][19:0]  colour_value;
    logic [PLAYERS-1:0][23:0]  clip_address;
    logic [PLAYERS-1:0][2:0]   last_command;
    logic                      cue_refused;
    logic                      protocol_error_seen;

    // Committed keyer set
    logic                      committed_background;
    logic [1:0]                committed_clean1;
    logic [1:0]                committed_clean2;
    logic [PLAYERS-1:0][9:0]   committed_clip;
    logic [PLAYERS-1:0][11:0]  committed_gain;
    logic [PLAYERS-1:0][10:0]  committed_opacity;
    logic [PLAYERS-1:0]        committed_enable;
    logic [PLAYERS-1:0]        committed_source;
    logic [PLAYERS-1:0][19:0]  committed_colour;

    // Decode the address
    logic       player_space;
    logic [1:0] player_index;
    logic [3:0] player_register;
    logic       flash_space;

    assign player_space    = register_address >= 10'h010 && register_address < 10'h010 + 10'(16 * PLAYERS);
    assign player_index    = 2'(register_address[9:4] - 6'd1);
    assign player_register = register_address[3:0];
    assign flash_space     = register_address[9:8] == 2'b01;

    // Decode the write address and data a clock ahead of the write. The
    // packet decoder holds both for at least two clocks before it asserts
    // register_write, so the selects are ready in its clock and no address
    // compare runs from the packet decoder into the write enables.
    logic [PLAYERS-1:0] select_player;
    logic [1:0]         select_index;
    logic               select_clip_address;
    logic               select_command;
    logic               select_key_clip;
    logic               select_gain;
    logic               select_opacity;
    logic               select_enable;
    logic               select_key_source;
    logic               select_key_colour;
    logic               select_sticky_clear;
    logic               select_reset_request;
    logic               select_control;
    logic               select_output;
    logic               select_commit;
    logic               select_count_clear;
    logic               data_cue;
    logic               data_stop;
    logic               data_code_valid;

    always_ff @(posedge clk_memory) begin
        for (int p = 0; p < PLAYERS; p++)
            select_player[p] <= player_space && player_index == 2'(p);
        select_index         <= player_index;
        select_clip_address  <= player_space && player_register == 4'h0;
        select_command       <= player_space && player_register == 4'h1;
        select_key_clip      <= player_space && player_register == 4'h5;
        select_gain          <= player_space && player_register == 4'h6;
        select_opacity       <= player_space && player_register == 4'h7;
        select_enable        <= player_space && player_register == 4'h8;
        select_key_source    <= player_space && player_register == 4'h9;
        select_key_colour    <= player_space && player_register == 4'hA;
        select_sticky_clear  <= register_address == ADDRESS_STICKY_CLEAR;
        select_reset_request <= register_address == ADDRESS_RESET_REQUEST;
        select_control       <= register_address == ADDRESS_CONTROL;
        select_output        <= register_address == ADDRESS_OUTPUT_SELECT;
        select_commit        <= register_address == ADDRESS_COMMIT;
        select_count_clear   <= register_address == ADDRESS_COUNT_CLEAR;
        data_cue             <= register_write_data[2:0] == COMMAND_CUE;
        data_stop            <= register_write_data[2:0] == COMMAND_STOP;
        data_code_valid      <= register_write_data[2:0] != 3'd0 && register_write_data[2:0] <= 3'd5;
    end

`ifndef SYNTHESIS
    // Check that the address and data of every write were held a clock before it
    logic [9:0]  address_before;
    logic [31:0] data_before;

    always_ff @(posedge clk_memory) begin
        address_before <= register_address;
        data_before    <= register_write_data;
        if (register_write && (register_address != address_before || register_write_data != data_before))
            $error("register_bus: write address or data changed in the clock of the write");
    end
`endif

    assign flash_register_write      = register_write && flash_space;
    assign flash_register_read       = register_read && flash_space;
    assign flash_register_address    = register_address[7:0];
    assign flash_register_write_data = register_write_data;

    // Pixel-domain status as seen in the memory domain
    logic [STATUS_WIDTH-1:0] status_memory;
    logic                    status_link_locked;
    logic                    status_link_present;
    logic                    status_link_rate;
    logic                    status_holdover;
    logic                    status_training_failed;
    logic                    status_rate_unsupported;
    logic                    status_sclk_aligned;
    logic                    status_genlock_locked;
    logic [15:0]             status_steering;
    logic [15:0]             status_phase;
    logic [7:0]              status_commits_applied;
    logic [5:0][15:0]        status_link_counts;

    assign {status_link_counts, status_commits_applied, status_phase, status_steering, status_rate_unsupported, status_genlock_locked,
            status_sclk_aligned, status_training_failed, status_holdover,
            status_link_rate, status_link_present, status_link_locked} = status_memory;

    // Register every input that reaches the read mux, so that no path runs
    // from another unit's logic into the answer. The import-lost flag and the
    // loss count are taken straight from their flip-flops in the import DMA,
    // because a read in the clock after a clear must see the flag cleared.
    logic                      memory_ready_held;
    logic [31:0]               words_written_held;
    logic [15:0]               writes_outstanding_held;
    logic [PLAYERS-1:0][2:0]   state_held;
    logic [PLAYERS-1:0][15:0]  field_held;
    logic [PLAYERS-1:0]        slack_landed;
    logic signed [15:0]        slack_held;
    logic [PLAYERS-1:0][15:0]  underruns_held;
    logic [31:0]               flash_read_held;

    always_ff @(posedge clk_memory) begin
        memory_ready_held       <= memory_ready;
        words_written_held      <= import_words_written;
        writes_outstanding_held <= import_writes_outstanding;
        state_held              <= player_state;
        field_held              <= player_field;
        for (int p = 0; p < PLAYERS; p++)
            slack_landed[p]     <= row_slack_valid && row_slack_lane / 4'd3 == 4'(p);
        slack_held              <= row_slack;
        underruns_held          <= underrun_count;
        flash_read_held         <= flash_register_read_data;
    end

    logic [31:0] status_word;
    logic        unsupported_seen;
    assign status_word = {8'd0, import_loss_count, 3'd0, unsupported_seen, status_rate_unsupported, status_genlock_locked, status_sclk_aligned, memory_ready_held,
                          protocol_error_seen, cue_refused, import_lost,
                          status_training_failed, status_holdover, status_link_rate,
                          status_link_present, status_link_locked};

    // Keep a sticky copy of the unsupported rate, which wins over a clear
    always_ff @(posedge clk_memory or posedge reset_memory) begin
        if (reset_memory) begin
            unsupported_seen <= 1'b0;
        end else begin
            if (register_write && select_sticky_clear && register_write_data[12])
                unsupported_seen <= 1'b0;
            if (status_rate_unsupported)
                unsupported_seen <= 1'b1;
        end
    end

    // Toggle the clear of the link counts. Only a power-on reset may return
    // the toggle to zero, because the pixel side takes any change for a clear.
    logic count_clear_toggle;

    always_ff @(posedge clk_memory or posedge reset_power_on) begin
        if (reset_power_on)
            count_clear_toggle <= 1'b0;
        else if (register_write && select_count_clear && register_write_data[0])
            count_clear_toggle <= !count_clear_toggle;
    end

    // Clear the import-lost flag in the same cycle, so that a read right behind sees it
    assign import_lost_clear  = register_write && select_sticky_clear && register_write_data[5];
    assign import_clear_epoch = register_write_data[23:16];

    // Guard window before a field boundary, as the scheduler sees the raster.
    // It opens on the last line of a field and stays open on the next
    // field's first line until the clock after the scheduler's boundary, so
    // that nothing released here can meet the scheduler's latch.
    // The scheduler flags the last and first lines in flip-flops of its own,
    // so no line compare comes in front of the window.
    logic last_line, first_line, guard, window, window_tail;

    assign last_line   = field_last_line;
    assign first_line  = field_first_line;
    assign window_tail = guard && first_line;
    assign window      = last_line || window_tail;

    always_ff @(posedge clk_memory or posedge reset_memory) begin
        if (reset_memory) guard <= 1'b0;
        else              guard <= (last_line || guard) && first_line ? !field_boundary : last_line;
    end

    // Write registers
    logic write_is_command, write_is_cue, write_is_held, write_is_commit;
    logic command_code_valid;

    assign write_is_command   = register_write && select_command;
    assign write_is_cue       = write_is_command && data_cue;
    assign write_is_held      = write_is_command && register_write_data[3];
    assign write_is_commit    = register_write && select_commit && register_write_data[0];
    assign command_code_valid = data_code_valid;

    // Held commands, combined per player as the scheduler combines two
    // commands: a cue stays until a stop, and the last code sets the mode
    logic [PLAYERS-1:0]        held_cue;
    logic [PLAYERS-1:0][23:0]  held_address;
    logic [PLAYERS-1:0][2:0]   held_mode;

    // Commit state
    logic [7:0] commits_written;
    logic       commit_waiting;
    logic       perform;
    logic       release_second;
    logic [PLAYERS-1:0]        second_valid;
    logic [PLAYERS-1:0][2:0]   second_mode;

    // Direct commands that wait for the scheduler port, oldest first. A
    // command waits in the window's tail, behind another waiting command, and
    // behind the second release of its own player, so that the port takes the
    // commands in the order of their writes and never two for one player in a
    // clock. Two entries are enough for writes two or more clocks apart, and
    // the packet decoder issues at most one every four clocks.
    logic [1:0]  waiting_count;
    logic [1:0]  waiting_player  [2];
    logic [2:0]  waiting_code    [2];
    logic [23:0] waiting_address [2];
    logic        waiting_send;
    logic        waiting_push;
    logic        waiting_slot;
    logic        direct_waits;

    assign waiting_send = waiting_count != 2'd0 && !window_tail && !release_second;
    assign direct_waits = window_tail || waiting_count != 2'd0
                          || (release_second && (second_valid & select_player) != '0);
    assign waiting_push = write_is_command && !write_is_held && command_code_valid
                          && !(write_is_cue && import_lost) && direct_waits;
    assign waiting_slot = (waiting_count - 2'(waiting_send)) != 2'd0;

    // Perform in a clock without a register write and with no direct command
    // waiting, so that every earlier write joins or goes first
    assign perform = commit_waiting && !window && !register_write && waiting_count == 2'd0;

    always_ff @(posedge clk_memory or posedge reset_memory) begin
        if (reset_memory) begin
            control_background   <= 1'b0;
            select_clean1        <= 2'd0;
            select_clean2        <= 2'd1;
            clip_value           <= '0;
            gain_value           <= {PLAYERS{12'd256}};
            opacity_value        <= {PLAYERS{11'd1024}};
            enable_value         <= '0;
            source_value         <= '0;
            colour_value         <= {PLAYERS{KEY_COLOUR_RESET}};
            clip_address         <= '0;
            last_command         <= '0;
            cue_refused          <= 1'b0;
            protocol_error_seen  <= 1'b0;
            player_command_valid <= '0;
            player_command       <= '0;
            player_clip_address  <= '0;
            reset_request        <= '0;
            held_cue             <= '0;
            held_address         <= '0;
            held_mode            <= '0;
            commits_written      <= '0;
            commit_waiting       <= 1'b0;
            release_second       <= 1'b0;
            second_valid         <= '0;
            second_mode          <= '0;
            waiting_count        <= '0;
            waiting_player       <= '{default: '0};
            waiting_code         <= '{default: '0};
            waiting_address      <= '{default: '0};
            committed_background <= 1'b0;
            committed_clean1     <= 2'd0;
            committed_clean2     <= 2'd1;
            committed_clip       <= '0;
            committed_gain       <= {PLAYERS{12'd256}};
            committed_opacity    <= {PLAYERS{11'd1024}};
            committed_enable     <= '0;
            committed_source     <= '0;
            committed_colour     <= {PLAYERS{KEY_COLOUR_RESET}};
            committed_count      <= '0;
        end else begin
            player_command_valid <= '0;
            reset_request        <= '0;
            release_second       <= 1'b0;

            // Count every commit write and perform it outside the window
            if (write_is_commit) begin
                commits_written <= commits_written + 8'd1;
                commit_waiting  <= 1'b1;
            end

            // Perform: copy the staged set and release the held commands,
            // cues first and the mode that follows a cue one clock later
            if (perform) begin
                commit_waiting       <= 1'b0;
                committed_background <= control_background;
                committed_clean1     <= select_clean1;
                committed_clean2     <= select_clean2;
                committed_clip       <= clip_value;
                committed_gain       <= gain_value;
                committed_opacity    <= opacity_value;
                committed_enable     <= enable_value;
                committed_source     <= source_value;
                committed_colour     <= colour_value;
                committed_count      <= commits_written;
                release_second       <= 1'b1;
                for (int p = 0; p < PLAYERS; p++) begin
                    held_cue[p]     <= 1'b0;
                    held_mode[p]    <= 3'd0;
                    second_valid[p] <= held_cue[p] && !import_lost && held_mode[p] != COMMAND_PLAY;
                    second_mode[p]  <= held_mode[p];
                    if (held_cue[p] && import_lost) begin
                        cue_refused <= 1'b1;
                        if (held_mode[p] != COMMAND_PLAY) begin
                            player_command_valid[p] <= 1'b1;
                            player_command[p]       <= held_mode[p];
                        end
                    end else if (held_cue[p]) begin
                        player_command_valid[p] <= 1'b1;
                        player_command[p]       <= COMMAND_CUE;
                        player_clip_address[p]  <= held_address[p];
                    end else if (held_mode[p] != 3'd0) begin
                        player_command_valid[p] <= 1'b1;
                        player_command[p]       <= held_mode[p];
                    end
                end
            end

            if (release_second) begin
                for (int p = 0; p < PLAYERS; p++) begin
                    if (second_valid[p]) begin
                        player_command_valid[p] <= 1'b1;
                        player_command[p]       <= second_mode[p];
                    end
                end
            end

            // Send the oldest waiting command
            waiting_count <= waiting_count + 2'(waiting_push) - 2'(waiting_send);
            if (waiting_send) begin
                player_command_valid[waiting_player[0]] <= 1'b1;
                player_command[waiting_player[0]]       <= waiting_code[0];
                player_clip_address[waiting_player[0]]  <= waiting_address[0];
                waiting_player[0]  <= waiting_player[1];
                waiting_code[0]    <= waiting_code[1];
                waiting_address[0] <= waiting_address[1];
            end

            if (register_write) begin
                if (select_sticky_clear) begin
                    if (register_write_data[5] && register_write_data[23:16] == import_loss_count)
                        cue_refused <= 1'b0;
                    if (register_write_data[7])
                        protocol_error_seen <= 1'b0;
                end
                if (select_reset_request)
                    reset_request <= register_write_data[3:0];
                if (select_control)
                    control_background <= register_write_data[0];
                if (select_output) begin
                    select_clean1 <= register_write_data[1:0];
                    select_clean2 <= register_write_data[5:4];
                end

                // Refuse a cue while the import-lost flag is set
                if (write_is_cue && import_lost)
                    cue_refused <= 1'b1;

                for (int p = 0; p < PLAYERS; p++) begin
                    if (select_player[p]) begin
                        if (select_clip_address)
                            clip_address[p] <= register_write_data[23:0];
                        if (select_key_clip)
                            clip_value[p] <= register_write_data[9:0];
                        if (select_gain)
                            gain_value[p] <= register_write_data[11:0];
                        if (select_opacity)
                            opacity_value[p] <= register_write_data[10:0];
                        if (select_enable)
                            enable_value[p] <= register_write_data[0];
                        if (select_key_source)
                            source_value[p] <= register_write_data[0];
                        if (select_key_colour)
                            colour_value[p] <= {register_write_data[25:16], register_write_data[9:0]};

                        if (select_command && !(data_cue && import_lost) && command_code_valid) begin
                            last_command[p] <= register_write_data[2:0];
                            if (write_is_held) begin
                                // Hold the command for the next commit
                                if (data_cue) begin
                                    held_cue[p]     <= 1'b1;
                                    held_address[p] <= clip_address[p];
                                    held_mode[p]    <= COMMAND_PLAY;
                                end else begin
                                    if (data_stop)
                                        held_cue[p] <= 1'b0;
                                    held_mode[p] <= register_write_data[2:0];
                                end
                            end else if (!direct_waits) begin
                                player_command[p]       <= register_write_data[2:0];
                                player_clip_address[p]  <= clip_address[p];
                                player_command_valid[p] <= 1'b1;
                            end
                        end
                    end
                end

                // Queue a direct command behind the window's tail or an earlier one
                if (waiting_push) begin
                    waiting_player[waiting_slot]  <= select_index;
                    waiting_code[waiting_slot]    <= register_write_data[2:0];
                    waiting_address[waiting_slot] <= clip_address[select_index];
                end
            end

            // Let a new error win over a clear in the same cycle
            if (protocol_error)
                protocol_error_seen <= 1'b1;
        end
    end

    // Decode the read address into one select per register as it is taken,
    // so that the read mux only ORs the selected values and no address
    // compare comes in front of it
    localparam int FIXED_REGISTERS = 14;
    localparam int PLAYER_REGISTERS = 11;

    logic [FIXED_REGISTERS-1:0]  read_fixed;
    logic [PLAYER_REGISTERS-1:0] read_player;
    logic [1:0]                  read_player_index;
    logic                        read_flash_space;

    always_ff @(posedge clk_memory) begin
        if (register_read) begin
            for (int r = 0; r < FIXED_REGISTERS; r++)
                read_fixed[r] <= register_address == 10'(r);
            for (int r = 0; r < PLAYER_REGISTERS; r++)
                read_player[r] <= player_space && player_register == 4'(r);
            read_player_index <= player_index;
            read_flash_space  <= flash_space;
        end
    end

    // Keep each player's least row slack since the last read of LEAST_SLACK.
    // The read takes the value in the clock that it is captured, and a row
    // measured in that clock starts the next period.
    logic [PLAYERS-1:0][15:0]        least_slack;
    logic [PLAYERS-1:0]              slack_read;
    logic [1:0]                      read_pending;

    // Decode a read of each player's LEAST_SLACK with the read address
    always_ff @(posedge clk_memory) begin
        for (int p = 0; p < PLAYERS; p++)
            if (register_read)
                slack_read[p] <= register_address == 10'h014 + 10'(16 * p);
    end

    always_ff @(posedge clk_memory or posedge reset_memory) begin
        if (reset_memory) begin
            least_slack <= {PLAYERS{16'sh7FFF}};
        end else begin
            for (int p = 0; p < PLAYERS; p++) begin
                if (read_pending[0] && slack_read[p])
                    least_slack[p] <= slack_landed[p] ? slack_held : 16'sh7FFF;
                else if (slack_landed[p] && slack_held < $signed(least_slack[p]))
                    least_slack[p] <= slack_held;
            end
        end
    end

    // Read registers
    logic [31:0] read_value;
    logic        read_flash;

    always_comb begin
        logic [FIXED_REGISTERS-1:0][31:0]  fixed_value;
        logic [PLAYER_REGISTERS-1:0][31:0] player_value;
        logic [1:0]                        index;

        fixed_value = '0;
        fixed_value[ADDRESS_ID]             = IDENTIFICATION;
        fixed_value[ADDRESS_VERSION]        = VERSION;
        fixed_value[ADDRESS_STATUS]         = status_word;
        fixed_value[ADDRESS_CONTROL]        = {31'd0, control_background};
        fixed_value[ADDRESS_OUTPUT_SELECT]  = {26'd0, select_clean2, 2'd0, select_clean1};
        fixed_value[ADDRESS_GENLOCK]        = {status_phase, status_steering};
        fixed_value[ADDRESS_IMPORT_WORDS]   = words_written_held;
        fixed_value[ADDRESS_IMPORT_PENDING] = {16'd0, writes_outstanding_held};
        fixed_value[ADDRESS_COMMIT]         = {16'd0, status_commits_applied, 7'd0,
                                               status_commits_applied != commits_written};
        fixed_value[ADDRESS_LINK_CHECKS]    = {status_link_counts[1], status_link_counts[0]};
        fixed_value[ADDRESS_LINK_TIMING]    = {status_link_counts[3], status_link_counts[2]};
        fixed_value[ADDRESS_LINK_TRAINING]  = {status_link_counts[5], status_link_counts[4]};

        index = read_player_index;
        player_value[0] = {8'd0, clip_address[index]};
        player_value[1] = {28'd0, held_cue[index] || held_mode[index] != 3'd0, last_command[index]};
        player_value[2] = {field_held[index], 13'd0, state_held[index]};
        player_value[3] = {16'd0, underruns_held[index]};
        player_value[4] = {16'd0, least_slack[index]};
        player_value[5] = {22'd0, clip_value[index]};
        player_value[6] = {20'd0, gain_value[index]};
        player_value[7] = {21'd0, opacity_value[index]};
        player_value[8] = {31'd0, enable_value[index]};
        player_value[9] = {31'd0, source_value[index]};
        player_value[10] = {6'd0, colour_value[index][19:10], 6'd0, colour_value[index][9:0]};

        // Combine the selected values, at most one of which is selected
        read_value = '0;
        for (int r = 0; r < FIXED_REGISTERS; r++)
            if (read_fixed[r]) read_value = read_value | fixed_value[r];
        for (int r = 0; r < PLAYER_REGISTERS; r++)
            if (read_player[r]) read_value = read_value | player_value[r];
    end

    // Answer three clocks after the read, from registers only. The flash
    // writer answers one clock after the read, so its word is held a clock later.
    logic [31:0] read_held;

    always_ff @(posedge clk_memory or posedge reset_memory) begin
        if (reset_memory) begin
            read_pending        <= '0;
            read_held           <= '0;
            read_flash          <= 1'b0;
            register_read_valid <= 1'b0;
            register_read_data  <= '0;
        end else begin
            read_pending        <= {read_pending[0], register_read};
            register_read_valid <= read_pending[1];
            if (read_pending[0]) begin
                read_held  <= read_value;
                read_flash <= read_flash_space;
            end
            if (read_pending[1])
                register_read_data <= read_flash ? flash_read_held : read_held;
        end
    end

    // Drive the committed set on the memory clock, because the pixel path
    // captures it at the boundary and crosses it itself
    assign background_enable = committed_background;
    assign clean1_select     = committed_clean1;
    assign clean2_select     = committed_clean2;
    assign key_clip          = committed_clip;
    assign key_gain          = committed_gain;
    assign key_opacity       = committed_opacity;
    assign layer_enable      = committed_enable;
    assign key_source        = committed_source;
    assign key_colour        = committed_colour;

    assign seen_link_locked    = status_link_locked;
    assign seen_holdover       = status_holdover;
    assign seen_genlock_locked = status_genlock_locked;

    // Bring pixel-domain status to the memory domain
    logic [STATUS_WIDTH-1:0] status_vector;
    assign status_vector = {link_counts, commits_applied, genlock_phase, genlock_steering, rate_unsupported, genlock_locked,
                            sclk_aligned, training_failed, holdover, link_rate,
                            link_present, link_locked};

    logic                    status_request;
    logic [STATUS_WIDTH-1:0] status_holding;
    logic [2:0]              status_ack_sync;
    logic                    status_ack;

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) begin
            status_ack_sync <= '0;
            status_request  <= 1'b0;
            status_holding  <= '0;
        end else begin
            status_ack_sync <= {status_ack_sync[1:0], status_ack};
            if (status_ack_sync[2] == status_request) begin
                status_holding <= status_vector;
                status_request <= !status_request;
            end
        end
    end

    // Follow the pixel reset level on the memory clock
    logic [1:0] counts_reset_sync;

    always_ff @(posedge clk_memory or posedge reset_memory) begin
        if (reset_memory) counts_reset_sync <= '0;
        else              counts_reset_sync <= {counts_reset_sync[0], reset_pixel};
    end

    // Take each status transfer. Zero the memory copy of the link counts while
    // the pixel domain is in reset, because a transfer may not land until the
    // reset ends and the copy would keep the counts from before it.
    logic [2:0] status_request_sync;
    always_ff @(posedge clk_memory or posedge reset_memory) begin
        if (reset_memory) begin
            status_request_sync <= '0;
            status_ack          <= 1'b0;
            status_memory       <= '0;
        end else begin
            status_request_sync <= {status_request_sync[1:0], status_request};
            if (status_request_sync[2] != status_ack) begin
                status_memory <= status_holding;
                status_ack    <= status_request_sync[2];
            end
            if (counts_reset_sync[1])
                status_memory[STATUS_WIDTH-1 -: 6 * 16] <= '0;
        end
    end

    // Take the count clear into the pixel domain. The chain refills for three
    // clocks after a pixel-domain reset, and no clear is taken while it does,
    // because the toggle keeps its level through that reset.
    logic [2:0] count_clear_sync;
    logic [1:0] count_clear_fill;

    always_ff @(posedge clk_pixel or posedge reset_pixel) begin
        if (reset_pixel) begin
            count_clear_sync <= '0;
            count_clear_fill <= '0;
            link_count_clear <= 1'b0;
        end else begin
            count_clear_sync <= {count_clear_sync[1:0], count_clear_toggle};
            if (count_clear_fill != 2'd3) count_clear_fill <= count_clear_fill + 2'd1;
            link_count_clear <= count_clear_fill == 2'd3 && count_clear_sync[2] != count_clear_sync[1];
        end
    end

endmodule
