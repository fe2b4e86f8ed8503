// Host bridge unit testbench

`timescale 1ns/1ps

module bridge_tb;

    localparam int PLAYERS = 4;

    // Clocks with unrelated periods
    logic clk_bridge = 1'b0;
    logic clk_memory = 1'b0;
    logic clk_pixel  = 1'b0;
    always #5.011 clk_bridge = !clk_bridge;
    always #4.0   clk_memory = !clk_memory;
    always #6.734 clk_pixel  = !clk_pixel;

    logic reset_bridge = 1'b1;
    logic reset_memory = 1'b1;
    logic reset_pixel  = 1'b1;
    logic reset_power_on = 1'b1;
    logic [3:0] reset_request;

    // Bridge core side
    logic [15:0] bridge_data_in, bridge_data_out;
    logic [1:0]  bridge_be_in, bridge_be_out;
    logic        bridge_rxf_n, bridge_txe_n;
    logic        bridge_data_oe, bridge_wr_n, bridge_rd_n, bridge_oe_n, bridge_reset_n;

    logic        rx_valid, rx_ready;
    logic [26:0] rx_data;
    logic        crossing_flush;
    logic        tx_valid, tx_ready;
    logic [15:0] tx_data;

    logic        register_write, register_read, register_read_valid;
    logic [9:0]  register_address;
    logic [31:0] register_write_data, register_read_data;

    logic        import_valid, import_ready, import_last, import_close, import_idle;
    logic [24:0] import_address;
    logic [95:0] import_data;
    logic        protocol_error, discarding;

    logic        host_write_valid, host_write_ready;
    logic [24:0] host_write_address;
    logic [5:0]  host_write_length;
    logic        host_data_valid, host_data_ready;
    logic [95:0] host_data;
    logic        host_write_done;

    logic        import_lost, import_lost_clear;
    logic [7:0]  import_clear_epoch, import_loss_count;
    logic        memory_ready = 1'b1;
    logic [31:0] import_words_written;
    logic [15:0] import_writes_outstanding;

    logic [PLAYERS-1:0]       player_command_valid;
    logic [PLAYERS-1:0][2:0]  player_command;
    logic [PLAYERS-1:0][23:0] player_clip_address;
    logic [10:0]              field_line = 11'd100;
    logic                     field_last_line;
    logic                     field_first_line;
    logic                     field_boundary = 1'b0;
    logic [PLAYERS-1:0][2:0]  player_state;
    logic [PLAYERS-1:0][15:0] player_field;
    logic                     row_slack_valid = 1'b0;
    logic [3:0]               row_slack_lane = '0;
    logic [15:0]              row_slack = '0;

    logic        flash_register_write, flash_register_read;
    logic [7:0]  flash_register_address;
    logic [31:0] flash_register_write_data, flash_register_read_data;
    logic        flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n, flash_sclk;
    logic        reload_request;

    logic        link_locked = 1'b0, link_present = 1'b0, link_rate = 1'b0;
    logic        holdover = 1'b0, training_failed = 1'b0, sclk_aligned = 1'b0, genlock_locked = 1'b0;
    logic        rate_unsupported = 1'b0;
    logic [15:0] genlock_steering = 16'h0000, genlock_phase = 16'h0000;
    logic [PLAYERS-1:0][15:0] underrun_count;
    logic [7:0]  commits_applied = 8'd0;
    logic [5:0][15:0] link_counts = '0;
    logic        link_count_clear;
    logic        seen_link_locked, seen_holdover, seen_genlock_locked;

    logic        background_enable;
    logic [1:0]  clean1_select, clean2_select;
    logic [PLAYERS-1:0][9:0]  key_clip;
    logic [PLAYERS-1:0][11:0] key_gain;
    logic [PLAYERS-1:0][10:0] key_opacity;
    logic [PLAYERS-1:0]       layer_enable;
    logic [PLAYERS-1:0]       key_source;
    logic [PLAYERS-1:0][19:0] key_colour;
    logic [7:0]               committed_count;

    // Flag the last and first lines of a field as the scheduler does
    assign field_last_line  = field_line == 11'd563 || field_line == 11'd1125;
    assign field_first_line = field_line == 11'd1 || field_line == 11'd564;

    // Units under test
    bridge_fifo bridge (.*, .crossing_flush_decoder(), .crossing_flush_import());

    packet_decoder decoder (.*);

    register_bus #(.PLAYERS(PLAYERS)) registers (.*);

    import_dma dma (.*);

    flash_writer flash (.*);

    spi_flash_model flash_chip (.sclk(flash_sclk), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso));

    initial begin
        for (int p = 0; p < PLAYERS; p++) begin
            player_state[p]       = 3'(p);
            player_field[p]       = 16'(100 + p);
            underrun_count[p]     = 16'(10 * p);
        end
    end

    // Test bookkeeping
    int    tests_passed = 0;
    int    tests_failed = 0;
    int    errors = 0;
    string test_name;
    int    failed_names_count = 0;
    string failed_names [$];

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("  FAIL %s: %s (at %0t)", test_name, message, $time);
        end
    endtask

    task automatic begin_test(input string name);
        test_name = name;
        errors    = 0;
        $display("[%0t] running %s", $time, name);
    endtask

    task automatic end_test();
        if (errors == 0) begin
            tests_passed++;
            $display("[%0t] passed %s", $time, test_name);
        end else begin
            tests_failed++;
            failed_names.push_back(test_name);
            $display("[%0t] FAILED %s with %0d errors", $time, test_name, errors);
        end
    endtask

    // Pads, one register each way as in the I/O cells
    logic [15:0] pin_data_out;
    logic [1:0]  pin_be_out;
    logic        pin_data_oe = 1'b0, pin_wr_n = 1'b1, pin_rd_n = 1'b1, pin_oe_n = 1'b1;

    logic        chip_drive  = 1'b0;
    logic [15:0] chip_data   = '0;
    logic [1:0]  chip_be     = '0;
    logic        chip_rxf_n  = 1'b1;
    logic        chip_txe_n  = 1'b1;

    logic [15:0] bus_data;
    logic [1:0]  bus_be;
    assign bus_data = chip_drive ? chip_data : (pin_data_oe ? pin_data_out : 16'h0000);
    assign bus_be   = chip_drive ? chip_be   : (pin_data_oe ? pin_be_out   : 2'b00);

    always_ff @(posedge clk_bridge) begin
        pin_data_out   <= bridge_data_out;
        pin_be_out     <= bridge_be_out;
        pin_data_oe    <= bridge_data_oe;
        pin_wr_n       <= bridge_wr_n;
        pin_rd_n       <= bridge_rd_n;
        pin_oe_n       <= bridge_oe_n;
        bridge_data_in <= bus_data;
        bridge_be_in   <= bus_be;
        bridge_rxf_n   <= chip_rxf_n;
        bridge_txe_n   <= chip_txe_n;
    end

    // Bridge chip model with flow-control stalls
    logic [17:0] to_card [$];
    logic [15:0] from_card [$];
    int          host_buffer_limit = 64;
    int          rx_stall = 0;
    int          tx_stall = 0;
    int          stall_percent = 10;
    int          bus_errors = 0;

    always @(posedge clk_bridge) begin
        if (bridge.word_arrived && !bridge.rx_write_ready) begin
            bus_errors++;
            $display("  receive FIFO overflow at %0t", $time);
        end
        if (chip_drive && pin_data_oe) begin
            bus_errors++;
            $display("  bus contention at %0t", $time);
        end
        if (!pin_wr_n && !chip_txe_n) begin
            if (!pin_data_oe) begin
                bus_errors++;
                $display("  WR_N without data at %0t", $time);
            end
            from_card.push_back(pin_data_out);
        end
        if (!pin_rd_n && !chip_rxf_n) begin
            if (!chip_drive) begin
                bus_errors++;
                $display("  RD_N before the bus was turned at %0t", $time);
            end
            void'(to_card.pop_front());
        end

        if (rx_stall > 0)
            rx_stall--;
        else if ($urandom_range(99) < stall_percent)
            rx_stall = $urandom_range(20, 1);
        if (tx_stall > 0)
            tx_stall--;
        else if ($urandom_range(99) < stall_percent)
            tx_stall = $urandom_range(20, 1);

        chip_rxf_n <= to_card.size() == 0 || rx_stall > 0;
        chip_txe_n <= from_card.size() >= host_buffer_limit || tx_stall > 0;
        chip_drive <= !pin_oe_n;
        chip_data  <= to_card.size() > 0 ? to_card[0][15:0] : 16'hDEAD;
        chip_be    <= to_card.size() > 0 ? to_card[0][17:16] : 2'b00;
    end

    // Host packets
    int words_sent = 0;

    task automatic send(input logic [15:0] word, input logic [1:0] be = 2'b11);
        to_card.push_back({be, word});
    endtask

    task automatic send_resync();
        send(16'hF5A5);
        send(16'hC3C3);
    endtask

    // Stuff every packet word 0xF5A5 with 0x0000
    int stuffing_sent = 0;

    task automatic send_packet_word(input logic [15:0] word);
        send(word);
        if (word == 16'hF5A5) begin
            send(16'h0000);
            stuffing_sent++;
        end
    endtask

    task automatic register_write_packet(input logic [11:0] address, input logic [31:0] value);
        send({4'h1, address});
        send_packet_word(value[15:0]);
        send_packet_word(value[31:16]);
    endtask

    task automatic drain_host_input();
        from_card.delete();
    endtask

    task automatic register_read_packet(input logic [11:0] address, output logic [31:0] value,
                                        output bit answered);
        int waited = 0;
        send({4'h2, address});
        while (from_card.size() < 3 && waited < 40000) begin
            @(posedge clk_bridge);
            waited++;
        end
        answered = from_card.size() >= 3;
        value    = 'x;
        if (answered) begin
            logic [15:0] header;
            header = from_card.pop_front();
            value[15:0]  = from_card.pop_front();
            value[31:16] = from_card.pop_front();
            check(header == {4'h2, address}, $sformatf("answer header %h for address %h", header, address));
        end
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] value);
        bit answered;
        register_read_packet(address, value, answered);
        check(answered, $sformatf("no answer for register %h", address));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                   input logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] value;
        read_register(address, value);
        check((value & mask) === (expected & mask),
              $sformatf("register %h read %h, expected %h (mask %h)", address, value, expected, mask));
    endtask

    function automatic logic [95:0] pattern(input logic [24:0] address, input int pass);
        return {32'(address) * 32'd3 + 32'(pass), 32'(address) ^ 32'hA5A5_0000 ^ (32'(pass) << 8),
                ~32'(address) + 32'(pass)};
    endfunction

    logic [95:0] sent_values [logic [24:0]][$];

    task automatic memory_write_packet(input logic [24:0] address, input int count, input int pass);
        send({4'h3, 4'h0, 8'(count - 1)});
        send_packet_word(address[15:0]);
        send_packet_word({7'd0, address[24:16]});
        for (int i = 0; i < count; i++) begin
            logic [24:0] location;
            logic [95:0] value;
            location = address + 25'(i);
            value    = pattern(location, pass);
            sent_values[location].push_back(value);
            for (int part = 0; part < 6; part++)
                send_packet_word(value[16*part +: 16]);
        end
        words_sent += count;
    endtask

    task automatic wait_host_queue_empty(input int limit = 200000);
        int waited = 0;
        while (to_card.size() > 0 && waited < limit) begin
            @(posedge clk_bridge);
            waited++;
        end
        check(to_card.size() == 0, "host queue did not drain");
    endtask

    // Scheduler model on the host write port. It accepts bursts while the
    // data of earlier ones is still owed, as the controller queue does, and
    // pulls each burst's data on consecutive cycles in acceptance order.
    logic [95:0] memory_image [logic [24:0]];
    int          words_completed = 0;
    int          bursts_accepted = 0;
    int          burst_errors = 0;
    int          write_errors = 0;
    int          gap_errors = 0;
    int          done_delay_max = 40;
    int          start_delay_min = 2;
    int          start_delay_max = 30;
    int          ready_percent = 60;
    int          queue_limit = 4;
    int          most_in_flight = 0;
    int          data_left = 0;
    logic [24:0] data_address;
    int          data_length;
    logic [24:0] queued_address [$];
    int          queued_length [$];
    int          queued_start [$];
    int          done_times [$];
    int          done_words [$];
    int          memory_cycle = 0;
    logic [24:0] taken_order [$];

    always @(posedge clk_memory or posedge reset_memory) begin
        if (reset_memory) begin
            host_write_ready <= 1'b0;
            host_data_ready  <= 1'b0;
            host_write_done  <= 1'b0;
            data_left = 0;
            queued_address.delete();
            queued_length.delete();
            queued_start.delete();
            done_times.delete();
            done_words.delete();
        end else begin
            memory_cycle++;
            host_write_done <= 1'b0;

            // Take data words on consecutive cycles, as the controller does
            if (host_data_ready) begin
                if (!host_data_valid) begin
                    gap_errors++;
                    $display("  data gap in a burst at %0t", $time);
                end else begin
                    bit known;
                    known = 0;
                    if (sent_values.exists(data_address))
                        foreach (sent_values[data_address][i])
                            if (sent_values[data_address][i] == host_data)
                                known = 1;
                    if (!known) begin
                        write_errors++;
                        $display("  unexpected word %h at address %h at %0t", host_data, data_address, $time);
                    end
                    memory_image[data_address] = host_data;
                    taken_order.push_back(data_address);
                end
                data_address = data_address + 25'd1;
                data_left--;
                if (data_left == 0) begin
                    done_times.push_back(memory_cycle + $urandom_range(done_delay_max, 1));
                    done_words.push_back(data_length);
                end
            end

            // Start the oldest accepted burst once its delay has passed
            if (data_left == 0 && queued_address.size() > 0 && queued_start[0] <= memory_cycle) begin
                data_address = queued_address.pop_front();
                data_length  = queued_length.pop_front();
                data_left    = data_length;
                void'(queued_start.pop_front());
            end
            host_data_ready <= data_left > 0;

            if (host_write_valid && host_write_ready) begin
                if (host_write_length == 0 || host_write_length > 32) begin
                    burst_errors++;
                    $display("  burst length %0d at %0t", host_write_length, $time);
                end
                bursts_accepted++;
                queued_address.push_back(host_write_address);
                queued_length.push_back(host_write_length);
                queued_start.push_back(memory_cycle + $urandom_range(start_delay_max, start_delay_min));
                if (queued_address.size() > most_in_flight)
                    most_in_flight = queued_address.size();
            end
            host_write_ready <= queued_address.size() < queue_limit && !(host_write_valid && host_write_ready)
                                && $urandom_range(99) < ready_percent;

            if (done_times.size() > 0 && done_times[0] <= memory_cycle) begin
                void'(done_times.pop_front());
                words_completed += done_words.pop_front();
                host_write_done <= 1'b1;
            end
        end
    end

    // Fence check at every register write
    int  fence_expect [$];
    bit  fence_checking = 1'b1;
    int  fence_errors = 0;
    int  register_writes_seen = 0;

    always @(posedge clk_memory) begin
        if (register_write && !reset_memory) begin
            register_writes_seen++;
            if (fence_checking && fence_expect.size() > 0) begin
                int expected;
                expected = fence_expect.pop_front();
                if (words_completed < expected || import_writes_outstanding != 0) begin
                    fence_errors++;
                    $display("  register write at %0t with %0d of %0d words complete, %0d outstanding",
                             $time, words_completed, expected, import_writes_outstanding);
                end
            end
        end
    end

    task automatic fenced_register_write(input logic [11:0] address, input logic [31:0] value);
        fence_expect.push_back(words_sent);
        register_write_packet(address, value);
    endtask

    // Player command monitor, with a log of every command and its clock
    int          commands_seen = 0;
    int          last_command_player;
    logic [2:0]  last_command_code;
    logic [23:0] last_command_address;
    longint      memory_clock = 0;

    typedef struct {
        longint      clock;
        int          player;
        logic [2:0]  code;
        logic [23:0] address;
    } command_record_t;
    command_record_t command_log [$];

    always @(posedge clk_memory) begin
        memory_clock++;
        if (!reset_memory && player_command_valid != 0) begin
            for (int p = 0; p < PLAYERS; p++)
                if (player_command_valid[p]) begin
                    commands_seen++;
                    last_command_player  = p;
                    last_command_code    = player_command[p];
                    last_command_address = player_clip_address[p];
                    command_log.push_back('{memory_clock, p, player_command[p], player_clip_address[p]});
                end
        end
    end

    // Watch the register bus's queue of direct commands, which must never
    // take a command while both entries wait and none leaves
    always @(posedge clk_memory)
        if (!reset_memory && registers.waiting_push && registers.waiting_count == 2'd2 && !registers.waiting_send)
            check(1'b0, "direct command queue overrun");

    // Reset helpers, asserted at any time and released on the domain clock
    task automatic pulse_reset_memory(input int cycles);
        reset_memory = 1'b1;
        repeat (cycles) @(posedge clk_memory);
        reset_memory <= 1'b0;
    endtask

    task automatic pulse_reset_bridge(input int cycles);
        reset_bridge = 1'b1;
        repeat (cycles) @(posedge clk_bridge);
        reset_bridge <= 1'b0;
    endtask

    task automatic pulse_reset_pixel(input int cycles);
        reset_pixel = 1'b1;
        repeat (cycles) @(posedge clk_pixel);
        reset_pixel <= 1'b0;
    endtask

    // Act on reset requests as the clock and reset block does
    always @(posedge clk_memory) begin
        if (reset_request[1])
            fork pulse_reset_memory(2); join_none
        if (reset_request[3])
            fork pulse_reset_bridge(2); join_none
        if (reset_request[0])
            fork pulse_reset_pixel(2); join_none
    end

    task automatic settle(input int cycles = 200);
        repeat (cycles) @(posedge clk_memory);
    endtask

    task automatic clear_import_lost();
        logic [31:0] status;
        read_register(12'h002, status);
        register_write_packet(12'h003, {8'd0, status[23:16], 8'd0, 8'hE0});
    endtask

    task automatic recover_import();
        send_resync();
        expect_register(12'h002, 32'h0000_0020, 32'h0000_0020);
        clear_import_lost();
        expect_register(12'h002, 32'h0000_0000, 32'h0000_00E0);
        words_sent = words_completed;
    endtask

    // Tests
    localparam logic [11:0] STATUS = 12'h002;

    task automatic test_power_on();
        logic [31:0] value;
        begin_test("power-on access in the first cycle");

        // Queue a resync and a read before every reset ends
        send_resync();
        send({4'h2, 12'h000});
        send({4'h2, 12'h001});
        fork
            begin
                #3;
                @(posedge clk_pixel);  reset_pixel  <= 1'b0;
            end
            begin
                #7;
                @(posedge clk_memory);
                reset_memory   <= 1'b0;
                reset_power_on <= 1'b0;
            end
            begin
                #11;
                @(posedge clk_bridge); reset_bridge <= 1'b0;
            end
        join
        repeat (400) @(posedge clk_bridge);
        check(from_card.size() == 6, $sformatf("%0d answer words after power-on", from_card.size()));
        if (from_card.size() == 6) begin
            check(from_card[0] == 16'h2000, "identification header");
            check({from_card[2], from_card[1]} == 32'h434C5053, "identification value");
            check(from_card[3] == 16'h2001, "version header");
            check({from_card[5], from_card[4]} == 32'h0001_0002, "version value");
        end
        drain_host_input();
        expect_register(STATUS, 32'h0000_0120, 32'h0000_01E0);
        end_test();
    endtask

    // Report one row's slack as the scheduler does, for one clock
    task automatic report_row_slack(input int lane, input int slack);
        @(posedge clk_memory);
        row_slack_valid <= 1'b1;
        row_slack_lane  <= 4'(lane);
        row_slack       <= 16'(slack);
        @(posedge clk_memory);
        row_slack_valid <= 1'b0;
    endtask

    task automatic test_registers();
        logic [31:0] value;
        begin_test("register writes and reads");
        for (int p = 0; p < PLAYERS; p++) begin
            report_row_slack(3 * p + 2, 2500 + p);
            report_row_slack(3 * p + p % 3, 2000 + p);
            report_row_slack(3 * p + 1, 3000);
        end

        register_write_packet(12'h004, 32'h0000_0001);
        register_write_packet(12'h005, 32'h0000_0032);
        for (int p = 0; p < PLAYERS; p++) begin
            logic [11:0] base;
            base = 12'h010 + 12'(16 * p);
            register_write_packet(base + 12'h0, 32'h00_1000 + 32'(p * 2));
            register_write_packet(base + 12'h5, 32'(64 + p));
            register_write_packet(base + 12'h6, 32'(300 + p));
            register_write_packet(base + 12'h7, 32'(900 + p));
            register_write_packet(base + 12'h8, 32'(p % 2));
            register_write_packet(base + 12'h9, 32'hFFFF_FFFE | 32'((p + 1) % 2));
            register_write_packet(base + 12'hA, {6'h3F, 10'(200 + p), 6'h3F, 10'(300 + p)});
        end
        register_write_packet(12'h800, 32'hFFFF_FFFF);

        expect_register(12'h004, 32'h0000_0001);
        expect_register(12'h005, 32'h0000_0032);
        for (int p = 0; p < PLAYERS; p++) begin
            logic [11:0] base;
            base = 12'h010 + 12'(16 * p);
            expect_register(base + 12'h0, 32'h00_1000 + 32'(p * 2));
            expect_register(base + 12'h2, {16'(100 + p), 13'd0, 3'(p)});
            expect_register(base + 12'h4, 32'(2000 + p));
            expect_register(base + 12'h5, 32'(64 + p));
            expect_register(base + 12'h6, 32'(300 + p));
            expect_register(base + 12'h7, 32'(900 + p));
            expect_register(base + 12'h8, 32'(p % 2));
            expect_register(base + 12'h9, 32'((p + 1) % 2));
            expect_register(base + 12'hA, {6'd0, 10'(200 + p), 6'd0, 10'(300 + p)});
        end
        expect_register(12'h800, 32'h0000_0000);
        expect_register(12'h3FF, 32'h0000_0000);

        // A read of LEAST_SLACK starts a new period
        expect_register(12'h014, 32'h0000_7FFF);
        report_row_slack(0, -5);
        report_row_slack(1, 40);
        expect_register(12'h014, 32'h0000_FFFB);
        expect_register(12'h024, 32'h0000_7FFF);

        // Check that the staged settings stay off the committed outputs until a commit
        @(posedge clk_memory);
        check(background_enable == 1'b0 && clean1_select == 2'd0 && clean2_select == 2'd1,
              "staged control and selects kept off the committed outputs");
        for (int p = 0; p < PLAYERS; p++)
            check(key_clip[p] == 10'd0 && key_gain[p] == 12'd256 && key_opacity[p] == 11'd1024
                  && layer_enable[p] == 1'b0 && key_source[p] == 1'b0 && key_colour[p] == {10'd105, 10'd167},
                  $sformatf("staged layer %0d kept off the committed outputs", p));
        register_write_packet(12'h00A, 32'h1);
        expect_register(12'h00A, 32'h0000_0001);
        check(background_enable == 1'b1, "background enable output");
        check(clean1_select == 2'd2 && clean2_select == 2'd3, "clean select outputs");
        for (int p = 0; p < PLAYERS; p++) begin
            check(key_clip[p] == 10'(64 + p), $sformatf("key clip %0d output", p));
            check(key_gain[p] == 12'(300 + p), $sformatf("key gain %0d output", p));
            check(key_opacity[p] == 11'(900 + p), $sformatf("opacity %0d output", p));
            check(layer_enable[p] == 1'(p % 2), $sformatf("layer enable %0d output", p));
            check(key_source[p] == 1'((p + 1) % 2), $sformatf("key source %0d output", p));
            check(key_colour[p] == {10'(200 + p), 10'(300 + p)}, $sformatf("key colour %0d output", p));
        end

        // Check pixel-domain status in the memory domain
        @(posedge clk_pixel);
        link_locked      <= 1'b1;
        link_rate        <= 1'b1;
        genlock_locked   <= 1'b1;
        genlock_steering <= 16'h1234;
        genlock_phase    <= 16'h0056;
        repeat (20) @(posedge clk_pixel);
        expect_register(STATUS, 32'h0000_0405, 32'h0000_061F);
        expect_register(12'h006, 32'h0056_1234);
        expect_register(12'h013, 32'd0);
        expect_register(12'h033, 32'd20);
        check(bus_errors == 0, "bus protocol errors");
        end_test();
    endtask

    task automatic test_cue_refused();
        int commands_before;
        begin_test("cue refused while import lost");
        commands_before = commands_seen;

        // Set the import-lost flag again with a bridge reset
        pulse_reset_bridge(5);
        settle();
        send_resync();
        register_write_packet(12'h011, 32'h1);
        expect_register(STATUS, 32'h0000_0060, 32'h0000_0060);
        check(commands_seen == commands_before, "refused cue reached the player");

        // Accept a stop while the flag is set, and a cue once it is cleared
        register_write_packet(12'h021, 32'h5);
        register_write_packet(12'h003, 32'h0000_0060);
        expect_register(STATUS, 32'h0000_0060, 32'h0000_0060);
        clear_import_lost();
        expect_register(STATUS, 32'h0000_0000, 32'h0000_0060);
        register_write_packet(12'h011, 32'h1);
        expect_register(12'h011, 32'h1);
        check(commands_seen == commands_before + 2, $sformatf("%0d commands seen", commands_seen - commands_before));
        check(last_command_player == 0 && last_command_code == 3'd1, "cue reached player 0");
        check(last_command_address == 24'h00_1000, "cue carries the clip address");
        end_test();
    endtask

    task automatic test_memory_writes();
        int lengths [] = '{1, 2, 31, 32, 33, 64, 200, 256, 7};
        logic [24:0] address = 25'h000_0100;
        int words_before;
        int bursts_before;
        begin_test("memory writes reach the host write port intact");
        words_before  = words_completed;
        bursts_before = bursts_accepted;
        taken_order.delete();
        most_in_flight = 0;

        // Hold the write port until three bursts wait in the DMA, then take
        // them before any of their data moves
        ready_percent = 0;
        foreach (lengths[i]) begin
            memory_write_packet(address, lengths[i], 1);
            address += 25'(lengths[i] + 3);
        end
        memory_write_packet(25'h1FF_FFF0, 40, 1);
        for (int waited = 0; waited < 20000 && dma.descriptor_write - dma.descriptor_read < 3; waited++)
            @(posedge clk_memory);
        start_delay_min = 8;
        ready_percent   = 100;
        repeat (20) @(posedge clk_memory);
        start_delay_min = 2;
        ready_percent   = 60;
        wait_host_queue_empty();
        settle(300);
        expect_register(12'h008, 32'h0);

        address = 25'h000_0100;
        foreach (lengths[i]) begin
            for (int w = 0; w < lengths[i]; w++)
                check(memory_image.exists(address + 25'(w)) && memory_image[address + 25'(w)] == pattern(address + 25'(w), 1),
                      $sformatf("word %h", address + 25'(w)));
            address += 25'(lengths[i] + 3);
        end
        for (int w = 0; w < 40; w++)
            check(memory_image.exists(25'(25'h1FF_FFF0 + w)) && memory_image[25'(25'h1FF_FFF0 + w)] == pattern(25'(25'h1FF_FFF0 + w), 1),
                  $sformatf("wrapped word %h", 25'(25'h1FF_FFF0 + w)));
        begin
            int position = 0;
            bit in_order = taken_order.size() == 626 + 40;
            address = 25'h000_0100;
            foreach (lengths[i]) begin
                for (int w = 0; w < lengths[i] && in_order; w++) begin
                    in_order = taken_order[position] == address + 25'(w);
                    position++;
                end
                address += 25'(lengths[i] + 3);
            end
            for (int w = 0; w < 40 && in_order; w++) begin
                in_order = taken_order[position] == 25'(25'h1FF_FFF0 + w);
                position++;
            end
            check(in_order, "words reached the write port out of stream order");
        end
        check(words_completed - words_before == 626 + 40, $sformatf("%0d words completed", words_completed - words_before));
        check(bursts_accepted - bursts_before >= 24, $sformatf("%0d bursts", bursts_accepted - bursts_before));
        check(most_in_flight >= 2, $sformatf("at most %0d bursts waited for their data at once", most_in_flight));
        check(burst_errors == 0 && write_errors == 0 && gap_errors == 0, "burst, write or gap errors");
        expect_register(12'h007, 32'(words_completed), 32'hFFFF_FFFF);
        end_test();
    endtask

    task automatic test_fence();
        int commands_before;
        begin_test("register write held until earlier memory writes are done");
        commands_before = commands_seen;
        done_delay_max = 300;
        ready_percent  = 20;

        memory_write_packet(25'h010_0000, 256, 2);
        memory_write_packet(25'h010_0200, 100, 2);
        fenced_register_write(12'h031, 32'h1);
        memory_write_packet(25'h010_0400, 3, 2);
        fenced_register_write(12'h041, 32'h4);
        wait_host_queue_empty();
        settle(2000);
        check(fence_errors == 0, $sformatf("%0d fence errors", fence_errors));
        check(fence_expect.size() == 0, $sformatf("%0d fenced writes not performed", fence_expect.size()));
        check(commands_seen == commands_before + 2, "commands after memory writes");
        check(memory_image[25'h010_0402] == pattern(25'h010_0402, 2), "last word before the fence");
        done_delay_max = 40;
        ready_percent  = 60;
        end_test();
    endtask

    task automatic test_protocol_error();
        logic [31:0] value;
        bit answered;
        int commands_before;
        begin_test("unknown header and resynchronization");
        commands_before = commands_seen;

        send(16'h7123);

        // End no discard on the second marker word alone
        send(16'h1234);
        send(16'hC3C3);
        register_write_packet(12'h004, 32'h0);
        register_write_packet(12'h011, 32'h5);
        register_read_packet(12'h000, value, answered);
        check(!answered, "read answered while discarding");
        send(16'hF5A5);
        send(16'h1234);
        register_write_packet(12'h004, 32'h0);
        send_resync();
        expect_register(STATUS, 32'h0000_0080, 32'h0000_00E0);
        expect_register(12'h004, 32'h1);
        check(commands_seen == commands_before, "command taken while discarding");

        // Clear the flag, then fail with a partial word
        register_write_packet(12'h003, 32'h80);
        expect_register(STATUS, 32'h0, 32'h80);
        send(16'h1004, 2'b01);
        register_write_packet(12'h004, 32'h0);
        send_resync();
        expect_register(STATUS, 32'h80, 32'h80);
        expect_register(12'h004, 32'h1);

        // Fail with a bad memory write length field
        register_write_packet(12'h003, 32'h80);
        send(16'h3100);
        send_resync();
        expect_register(STATUS, 32'h80, 32'h80);
        register_write_packet(12'h003, 32'h80);

        // Split a resync across a stalled bridge
        send(16'hF5A5);
        repeat (100) @(posedge clk_bridge);
        send(16'hC3C3);
        expect_register(STATUS, 32'h0, 32'h80);
        end_test();
    endtask

    // Send one memory word of a hand-built packet, stuffed
    task automatic send_memory_word(input logic [95:0] value);
        for (int part = 0; part < 6; part++)
            send_packet_word(value[16*part +: 16]);
    endtask

    task automatic test_stuffing();
        logic [95:0] marked [4];
        logic [95:0] value;
        int          stuffing_before;
        int          commands_before;
        int          words_before;
        begin_test("stuffed words and resynchronization inside packets");
        stuffing_before = stuffing_sent;
        commands_before = commands_seen;

        // Take 0xF5A5 as data in register writes. Every write of this test goes
        // through the fence check, which takes register writes in stream order.
        fenced_register_write(12'h140, 32'hF5A5_F5A5);
        fenced_register_write(12'h141, 32'h0000_F5A5);
        fenced_register_write(12'h010, 32'h00C3_F5A5);
        expect_register(12'h140, 32'hF5A5_F5A5);
        expect_register(12'h141, 32'h0000_F5A5);
        expect_register(12'h010, 32'h00C3_F5A5);
        expect_register(STATUS, 32'h0, 32'h80);

        // Take 0xF5A5 as data in a memory write address and in every part
        marked[0] = {16'hF5A5, 16'h0001, 16'hF5A5, 16'hC3C3, 16'hF5A5, 16'h0000};
        marked[1] = {16'hC3C3, 16'hF5A5, 16'hF5A5, 16'hF5A5, 16'hF5A5, 16'hF5A5};
        marked[2] = {6{16'hF5A5}};
        marked[3] = {16'h0000, 16'hC3C3, 16'h0000, 16'hC3C3, 16'h0000, 16'hC3C3};
        words_before = words_completed;
        for (int i = 0; i < 4; i++)
            sent_values[25'h0AF_F5A5 + 25'(i)].push_back(marked[i]);
        send({4'h3, 4'h0, 8'd3});
        send_packet_word(16'hF5A5);
        send_packet_word(16'h00AF);
        for (int i = 0; i < 4; i++)
            send_memory_word(marked[i]);
        words_sent += 4;
        fenced_register_write(12'h004, 32'h1);
        wait_host_queue_empty();
        settle(300);
        for (int i = 0; i < 4; i++)
            check(memory_image.exists(25'h0AF_F5A5 + 25'(i)) && memory_image[25'h0AF_F5A5 + 25'(i)] == marked[i],
                  $sformatf("stuffed memory word %0d", i));
        check(words_completed - words_before == 4, $sformatf("%0d words completed", words_completed - words_before));
        expect_register(STATUS, 32'h0, 32'h80);

        // Keep a discard going through stuffed data that holds 0xF5A5 0x0000 0xC3C3
        send(16'h7000);
        send({4'h3, 4'h0, 8'd1});
        send_packet_word(16'h0000);
        send_packet_word(16'h00B0);
        send_memory_word({16'hC3C3, 16'hF5A5, 16'hC3C3, 16'hF5A5, 16'hC3C3, 16'hF5A5});
        send_memory_word({16'hC3C3, 16'hF5A5, 16'hC3C3, 16'hF5A5, 16'hC3C3, 16'hF5A5});
        register_write_packet(12'h004, 32'h0);
        register_write_packet(12'h011, 32'h5);
        register_write_packet(12'h140, 32'hC3C3_F5A5);
        send_resync();
        expect_register(STATUS, 32'h80, 32'h80);
        expect_register(12'h004, 32'h1);
        expect_register(12'h140, 32'hF5A5_F5A5);
        check(!memory_image.exists(25'h0B0_0000), "memory write performed while discarding");
        check(commands_seen == commands_before, "command taken while discarding");
        fenced_register_write(12'h003, 32'h80);

        // Abandon a register write at a resync after its first data word
        send(16'h1004);
        send(16'h0000);
        send_resync();
        fenced_register_write(12'h141, 32'h1234_5678);
        expect_register(12'h141, 32'h1234_5678);
        expect_register(12'h004, 32'h1);
        expect_register(STATUS, 32'h80, 32'h80);
        fenced_register_write(12'h003, 32'h80);

        // Abandon a memory write after two whole words and a marker as sixth part
        words_before = words_completed;
        for (int i = 0; i < 2; i++)
            sent_values[25'h0C0_0000 + 25'(i)].push_back(pattern(25'h0C0_0000 + 25'(i), 12));
        send({4'h3, 4'h0, 8'd9});
        send_packet_word(16'h0000);
        send_packet_word(16'h00C0);
        send_memory_word(pattern(25'h0C0_0000, 12));
        send_memory_word(pattern(25'h0C0_0001, 12));
        value = pattern(25'h0C0_0002, 12);
        for (int part = 0; part < 5; part++)
            send_packet_word(value[16*part +: 16]);
        send_resync();
        words_sent += 2;

        // Check that the open burst was closed, so the fence opens and the next
        // packet lands at its own address
        memory_write_packet(25'h0C1_0000, 3, 12);
        fenced_register_write(12'h004, 32'h0);
        wait_host_queue_empty();
        settle(300);
        check(memory_image.exists(25'h0C0_0001) && memory_image[25'h0C0_0001] == pattern(25'h0C0_0001, 12),
              "whole word before the resync");
        check(!memory_image.exists(25'h0C0_0002), "word cut by the resync written");
        for (int i = 0; i < 3; i++)
            check(memory_image.exists(25'h0C1_0000 + 25'(i)) && memory_image[25'h0C1_0000 + 25'(i)] == pattern(25'h0C1_0000 + 25'(i), 12),
                  $sformatf("word %0d of the packet after the resync", i));
        check(words_completed - words_before == 5, $sformatf("%0d words completed", words_completed - words_before));
        expect_register(12'h004, 32'h0);
        expect_register(STATUS, 32'h80, 32'h80);
        fenced_register_write(12'h003, 32'h80);

        // Refuse a marker followed by a word other than stuffing or resync, and
        // end the discard at a resync that begins with a marker
        send(16'h1004);
        send(16'hF5A5);
        send(16'hF5A5);
        send(16'hC3C3);
        fenced_register_write(12'h004, 32'h1);
        expect_register(12'h004, 32'h1);
        expect_register(STATUS, 32'h80, 32'h80);
        fenced_register_write(12'h003, 32'h80);
        send(16'h1004);
        send(16'hF5A5);
        send(16'h1234);
        register_write_packet(12'h004, 32'h0);
        send_resync();
        expect_register(12'h004, 32'h1);
        expect_register(STATUS, 32'h80, 32'h80);
        fenced_register_write(12'h003, 32'h80);
        expect_register(STATUS, 32'h0, 32'h80);

        check(stuffing_sent > stuffing_before, "no stuffing word sent");
        check(write_errors == 0 && gap_errors == 0 && burst_errors == 0 && fence_errors == 0,
              "write, gap, burst or fence errors");
        end_test();
    endtask

    task automatic test_memory_reset();
        logic [31:0] value;
        int bursts_at_release;
        begin_test("memory reset in mid-traffic");

        stall_percent = 2;
        memory_write_packet(25'h020_0000, 256, 3);
        memory_write_packet(25'h020_0100, 256, 3);
        memory_write_packet(25'h020_0200, 256, 3);
        fenced_register_write(12'h011, 32'h1);
        fence_checking = 1'b0;
        repeat (900) @(posedge clk_bridge);
        pulse_reset_memory(3);
        bursts_at_release = bursts_accepted;
        wait_host_queue_empty();
        settle(400);
        check(bursts_accepted == bursts_at_release, "bursts issued from a discarded stream");

        recover_import();
        fence_expect.delete();
        fence_checking = 1'b1;
        memory_write_packet(25'h020_0000, 256, 4);
        fenced_register_write(12'h011, 32'h1);
        wait_host_queue_empty();
        settle(1000);
        for (int w = 0; w < 256; w++)
            check(memory_image[25'h020_0000 + 25'(w)] == pattern(25'h020_0000 + 25'(w), 4), "reloaded word");
        check(write_errors == 0 && gap_errors == 0 && burst_errors == 0, "write errors after reset");
        check(last_command_code == 3'd1 && last_command_player == 0, "cue after recovery");
        stall_percent = 10;
        end_test();
    endtask

    task automatic test_bridge_reset();
        int bursts_at_release;
        begin_test("bridge reset in mid-traffic");

        stall_percent = 2;
        memory_write_packet(25'h030_0000, 256, 5);
        memory_write_packet(25'h030_0100, 256, 5);
        fence_checking = 1'b0;
        repeat (700) @(posedge clk_bridge);
        pulse_reset_bridge(4);

        // Check that the decoder drops the packet in hand once the flush ends
        wait (crossing_flush);
        wait (!crossing_flush);
        @(posedge clk_memory);
        check(discarding, "decoder discards after the flush");

        wait_host_queue_empty();
        settle(400);
        bursts_at_release = bursts_accepted;
        settle(400);
        check(bursts_accepted == bursts_at_release, "bursts continue after the flush");
        check(import_writes_outstanding == 0, "writes outstanding after the flush");

        recover_import();
        fence_expect.delete();
        fence_checking = 1'b1;
        memory_write_packet(25'h030_0000, 100, 6);
        fenced_register_write(12'h021, 32'h3);
        wait_host_queue_empty();
        settle(1000);
        for (int w = 0; w < 100; w++)
            check(memory_image[25'h030_0000 + 25'(w)] == pattern(25'h030_0000 + 25'(w), 6), "reloaded word");
        check(write_errors == 0 && gap_errors == 0 && burst_errors == 0, "write errors after reset");
        check(last_command_code == 3'd3 && last_command_player == 1, "loop after recovery");
        check(bus_errors == 0, "bus protocol errors");
        stall_percent = 10;
        end_test();
    endtask

    task automatic test_first_cycle_after_reset();
        logic [31:0] value;
        begin_test("access in the first cycle after each reset");

        // Bridge: queue packets while in reset, ready when it ends
        reset_bridge = 1'b1;
        repeat (3) @(posedge clk_bridge);
        send_resync();
        send({4'h2, 12'h000});
        reset_bridge <= 1'b0;
        repeat (300) @(posedge clk_bridge);
        check(from_card.size() == 3 && from_card[1] == 16'h5053, "answer after a bridge reset");
        drain_host_input();
        recover_import();

        // Memory: words wait in the bridge chip, and the write port is ready at once
        reset_memory = 1'b1;
        repeat (3) @(posedge clk_memory);
        send_resync();
        memory_write_packet(25'h040_0000, 1, 7);
        send({4'h2, 12'h000});
        ready_percent = 100;
        reset_memory <= 1'b0;
        repeat (400) @(posedge clk_bridge);
        check(from_card.size() == 3 && from_card[2] == 16'h434C, "answer after a memory reset");
        check(memory_image.exists(25'h040_0000) && memory_image[25'h040_0000] == pattern(25'h040_0000, 7),
              "write after a memory reset");
        drain_host_input();
        ready_percent = 60;
        recover_import();

        // Pixel: the settings stay, and status crosses again when the reset ends
        register_write_packet(12'h016, 32'd777);
        register_write_packet(12'h00A, 32'h1);
        genlock_steering <= 16'h4321;
        while (to_card.size() != 0)
            @(posedge clk_memory);
        repeat (40) @(posedge clk_pixel);
        pulse_reset_pixel(4);
        @(posedge clk_pixel);
        check(key_gain[0] == 12'd777, "settings kept through a pixel reset");
        check(key_opacity[0] == 11'd1024, "other settings kept through a pixel reset");
        repeat (30) @(posedge clk_pixel);
        expect_register(12'h006, 32'h0056_4321);
        expect_register(12'h016, 32'd777);
        end_test();
    endtask

    task automatic test_pc1_memory_reset_with_held_words();
        int commands_before;
        begin_test("PC1 memory reset while words wait in the import DMA");
        commands_before = commands_seen;

        ready_percent = 0;
        memory_write_packet(25'h050_0000, 64, 8);
        fenced_register_write(12'h011, 32'h1);
        fence_checking = 1'b0;
        while (dma.buffer_write == dma.buffer_read)
            @(posedge clk_memory);
        repeat (20) @(posedge clk_memory);
        pulse_reset_memory(3);
        ready_percent = 60;
        memory_write_packet(25'h050_0040, 64, 8);
        fenced_register_write(12'h011, 32'h1);
        wait_host_queue_empty();
        settle(1000);
        check(commands_seen == commands_before, "cue taken after a memory reset");
        check(!memory_image.exists(25'h050_0000), "held word written after a memory reset");

        recover_import();
        fence_expect.delete();
        fence_checking = 1'b1;
        memory_write_packet(25'h050_0000, 128, 9);
        fenced_register_write(12'h011, 32'h1);
        wait_host_queue_empty();
        settle(1000);
        check(commands_seen == commands_before + 1, "cue after the reload");
        for (int w = 0; w < 128; w++)
            check(memory_image[25'h050_0000 + 25'(w)] == pattern(25'h050_0000 + 25'(w), 9), "reloaded word");
        end_test();
    endtask

    task automatic test_pc3_stale_clear();
        logic [31:0] status;
        int commands_before;
        begin_test("PC3 clear with an old loss count");
        commands_before = commands_seen;

        read_register(STATUS, status);
        check(status[5] == 1'b0, "import lost before the test");
        memory_write_packet(25'h060_0000, 32, 10);
        wait_host_queue_empty();
        settle(100);
        register_write_packet(12'h009, 32'h2);
        wait_host_queue_empty();
        settle(100);
        fence_checking = 1'b0;
        send_resync();
        memory_write_packet(25'h060_0020, 32, 10);
        register_write_packet(12'h003, {8'd0, status[23:16], 8'd0, 8'hE0});
        register_write_packet(12'h011, 32'h1);
        expect_register(STATUS, {8'd0, status[23:16] + 8'd1, 16'h0060}, 32'h00FF_0060);
        check(commands_seen == commands_before, "cue taken after a stale clear");
        recover_import();
        fence_expect.delete();
        fence_checking = 1'b1;
        end_test();
    endtask

    task automatic test_pc4_bridge_reset_at_fence();
        logic [31:0] status;
        int commands_before;
        begin_test("PC4 bridge reset while a cue waits at the fence");
        commands_before = commands_seen;

        done_delay_max = 3000;
        memory_write_packet(25'h070_0000, 40, 11);
        fenced_register_write(12'h011, 32'h1);
        fence_checking = 1'b0;
        while (decoder.state != decoder.WRITE_FENCE)
            @(posedge clk_memory);
        repeat (10) @(posedge clk_memory);
        check(import_writes_outstanding != 0, "fence already open");
        pulse_reset_bridge(3);
        settle(4000);
        done_delay_max = 40;
        check(commands_seen == commands_before, "cue taken across a bridge reset");
        send_resync();
        expect_register(STATUS, 32'h0000_0060, 32'h0000_0060);
        check(memory_image[25'h070_0027] == pattern(25'h070_0027, 11), "held packet finished");
        recover_import();
        fence_expect.delete();
        fence_checking = 1'b1;
        end_test();
    endtask

    task automatic flash_command(input logic [7:0] opcode, input int length);
        register_write_packet(12'h100, {7'd0, 9'(length), 8'd0, opcode});
    endtask

    task automatic flash_wait(output logic [31:0] status);
        int polls = 0;
        do begin
            read_register(12'h100, status);
            polls++;
        end while (status[0] && polls < 5000);
        check(!status[0], "flash writer stays busy");
    endtask

    task automatic test_flash();
        logic [31:0] status;
        logic [31:0] value;
        int selects_before;
        begin_test("flash writer");

        expect_register(12'h102, 32'h0080_0000);

        // Read the identification
        flash_command(8'h9F, 3);
        flash_wait(status);
        check(status[1] == 1'b0, "identification refused");
        expect_register(12'h140, 32'h0018_40EF, 32'h00FF_FFFF);

        // Program a page above the golden image
        for (int i = 0; i < 64; i++)
            register_write_packet(12'h140 + 12'(i), {8'(4*i+3), 8'(4*i+2), 8'(4*i+1), 8'(4*i)} ^ 32'h5A5A_5A5A);
        register_write_packet(12'h101, 32'h0080_0000);
        flash_command(8'h06, 0);
        flash_wait(status);
        flash_command(8'h02, 256);
        flash_wait(status);
        check(status[1] == 1'b0, "page program refused");
        check(flash_chip.programs == 1, "page programmed");
        for (int i = 0; i < 256; i += 37)
            check(flash_chip.read_byte(32'h80_0000 + i) == (8'(i) ^ 8'h5A), $sformatf("flash byte %0d", i));

        // Read it back through the page buffer
        for (int i = 0; i < 64; i++)
            register_write_packet(12'h140 + 12'(i), 32'h0);
        flash_command(8'h03, 256);
        flash_wait(status);
        for (int i = 0; i < 64; i += 9)
            expect_register(12'h140 + 12'(i), {8'(4*i+3), 8'(4*i+2), 8'(4*i+1), 8'(4*i)} ^ 32'h5A5A_5A5A);

        // Refuse changes inside the golden image
        selects_before = flash_chip.selects;
        register_write_packet(12'h101, 32'h007F_FF00);
        flash_command(8'h02, 256);
        flash_wait(status);
        check(status[1] == 1'b1, "program in the golden image accepted");
        flash_command(8'h20, 0);
        flash_wait(status);
        check(status[1] == 1'b1, "erase in the golden image accepted");
        register_write_packet(12'h101, 32'h0000_0000);
        flash_command(8'hD8, 0);
        flash_wait(status);
        check(status[1] == 1'b1, "block erase at zero accepted");
        flash_command(8'hC7, 0);
        flash_wait(status);
        check(status[1] == 1'b1, "chip erase accepted");
        flash_command(8'h01, 1);
        flash_wait(status);
        check(status[1] == 1'b1, "status register write accepted");
        check(flash_chip.selects == selects_before, "refused command reached the flash");

        // Refuse a command written while the writer is busy
        flash_command(8'h03, 256);
        flash_command(8'h05, 1);
        flash_wait(status);
        check(status[1] == 1'b1 && status[15:8] == 8'h03, "command accepted while busy");

        // Erase the page again
        register_write_packet(12'h101, 32'h0080_0010);
        flash_command(8'h06, 0);
        flash_wait(status);
        flash_command(8'h20, 0);
        flash_wait(status);
        check(status[1] == 1'b0, "erase above the golden image refused");
        check(flash_chip.read_byte(32'h80_0000) == 8'hFF, "sector erased");
        flash_command(8'h05, 1);
        flash_wait(status);
        expect_register(12'h140, 32'h0000_0000, 32'h0000_00FF);
        check(flash_chip.unexpected == 0, "unexpected flash opcode");
        end_test();
    endtask


    // Settings commit
    task automatic wait_for_command(input int count, input int limit = 400);
        for (int i = 0; i < limit && command_log.size() < count; i++)
            @(posedge clk_memory);
    endtask

    task automatic test_settings_commit();
        logic [31:0] value;
        longint boundary_clock;
        begin_test("settings commit, held commands and guard window");
        command_log.delete();

        // Stage settings and hold commands outside the window
        field_line <= 11'd100;
        register_write_packet(12'h010, 32'h00_2000);
        register_write_packet(12'h011, 32'h9);
        register_write_packet(12'h010, 32'h00_3000);
        register_write_packet(12'h011, 32'hB);
        register_write_packet(12'h031, 32'hD);
        register_write_packet(12'h026, 32'd500);
        expect_register(12'h011, 32'hB);
        expect_register(12'h031, 32'hD);
        expect_register(12'h026, 32'd500);
        check(command_log.size() == 0, "held command reached the scheduler");
        check(key_gain[1] != 12'd500, "staged gain reached the committed set");

        // Commit: cues first, the mode after a cue one clock later
        register_write_packet(12'h00A, 32'h1);
        wait_for_command(3);
        check(command_log.size() == 3, $sformatf("%0d commands released, want 3", command_log.size()));
        if (command_log.size() == 3) begin
            check(command_log[0].player == 0 && command_log[0].code == 3'd1 && command_log[0].address == 24'h00_2000,
                  "held cue released with the address of its write");
            check(command_log[1].player == 2 && command_log[1].code == 3'd5
                  && command_log[1].clock == command_log[0].clock, "held stop released with the cue");
            check(command_log[2].player == 0 && command_log[2].code == 3'd3
                  && command_log[2].clock == command_log[0].clock + 1, "held loop released a clock after the cue");
        end
        check(key_gain[1] == 12'd500, "committed gain");
        expect_register(12'h011, 32'h3);
        expect_register(12'h00A, {16'd0, commits_applied, 8'h01});

        // Report the set applied from the pixel side and see pending clear
        @(posedge clk_pixel) commits_applied <= committed_count;
        repeat (30) @(posedge clk_pixel);
        expect_register(12'h00A, {16'd0, committed_count, 8'h00});

        // Two commits inside the window are held and merged until the boundary
        command_log.delete();
        field_line <= 11'd563;
        register_write_packet(12'h021, 32'h9);
        register_write_packet(12'h037, 32'd600);
        register_write_packet(12'h00A, 32'h1);
        register_write_packet(12'h021, 32'hB);
        register_write_packet(12'h037, 32'd650);
        register_write_packet(12'h00A, 32'h1);
        settle(50);
        check(command_log.size() == 0, "commit performed inside the window");
        check(key_opacity[2] == 11'd1024, "keyer set committed inside the window");

        // A direct command in the window's tail waits for the boundary
        field_line <= 11'd564;
        settle(10);
        register_write_packet(12'h041, 32'h2);
        while (to_card.size() != 0)
            @(posedge clk_memory);
        settle(50);
        check(command_log.size() == 0, "direct command sent in the window's tail");
        @(posedge clk_memory) field_boundary <= 1'b1;
        @(posedge clk_memory) field_boundary <= 1'b0;
        boundary_clock = memory_clock;
        field_line <= 11'd565;
        wait_for_command(3);
        check(command_log.size() == 3, $sformatf("%0d commands after the boundary, want 3", command_log.size()));
        if (command_log.size() == 3) begin
            check(command_log[0].clock >= boundary_clock + 2, "commands released before the latch was over");
            check(command_log[0].player == 3 && command_log[0].code == 3'd2, "deferred direct play before the release");
            check(command_log[1].player == 1 && command_log[1].code == 3'd1
                  && command_log[1].clock > command_log[0].clock, "merged held cue");
            check(command_log[2].player == 1 && command_log[2].code == 3'd3
                  && command_log[2].clock == command_log[1].clock + 1, "merged held loop after the cue");
        end
        check(key_opacity[2] == 11'd650, "later commit's keyer set");
        expect_register(12'h00A, {16'd0, commits_applied, 8'h01});
        check(committed_count == commits_applied + 8'd2, "two commits carried by one set");

        // A held cue is refused when import is lost at its release
        command_log.delete();
        register_write_packet(12'h011, 32'h9);
        expect_register(12'h011, 32'h9);
        pulse_reset_bridge(5);
        settle();
        send_resync();
        register_write_packet(12'h00A, 32'h1);
        expect_register(STATUS, 32'h0000_0060, 32'h0000_0060);
        check(command_log.size() == 0, "held cue released while import lost");
        recover_import();

        // A memory reset returns both sets to reset values and drops held commands
        register_write_packet(12'h016, 32'd900);
        register_write_packet(12'h019, 32'd1);
        register_write_packet(12'h01A, 32'h0123_0321);
        register_write_packet(12'h00A, 32'h1);
        register_write_packet(12'h051, 32'hA);
        settle(20);
        pulse_reset_memory(3);
        settle(50);
        check(key_gain[0] == 12'd256 && committed_count == 8'd0, "committed set after a memory reset");
        check(key_source[0] == 1'b0 && key_colour[0] == {10'd105, 10'd167}, "committed key source and colour after a memory reset");
        recover_import();
        expect_register(12'h016, 32'd256);
        expect_register(12'h019, 32'd0);
        expect_register(12'h01A, 32'h0069_00A7);
        expect_register(12'h051, 32'd0);
        expect_register(12'h00A, {16'd0, commits_applied, 7'd0, commits_applied != 8'd0});
        field_line <= 11'd100;
        end_test();
    endtask

    // Port order around a commit held in the guard window. The monitor samples
    // 3 ns after each memory clock edge, after the test has driven its inputs.
    typedef struct {
        int          cycle;
        int          player;
        logic [3:0]  code;
        logic [23:0] address;
    } order_event_t;

    typedef struct packed {
        bit          cue;
        logic [2:0]  mode;
        logic [23:0] address;
    } pending_t;

    int             order_cycle = 0;
    bit             order_watch = 1'b0;
    int             order_boundary;
    int             order_perform;
    logic [7:0]     order_count;
    order_event_t   order_port [$];
    order_event_t   order_writes [$];

    always @(posedge clk_memory) begin
        #3;
        order_cycle++;
        if (order_watch) begin
            if (field_boundary)
                order_boundary = order_cycle;
            if (committed_count != order_count) begin
                order_perform = order_cycle - 1;
                order_count   = committed_count;
            end
            for (int p = 0; p < PLAYERS; p++)
                if (player_command_valid[p])
                    order_port.push_back('{order_cycle, p, {1'b0, player_command[p]}, player_clip_address[p]});
            if (register_write && register_address >= 10'h010 && register_address < 10'h050
                && register_address[3:0] == 4'h1)
                order_writes.push_back('{order_cycle, int'(register_address[9:4]) - 1,
                                         register_write_data[3:0], 24'd0});
        end
    end

    // Scheduler's pending state after one command
    function automatic pending_t pending_after(input pending_t state, input order_event_t command);
        case (command.code[2:0])
            3'd1: begin
                state.cue     = 1'b1;
                state.address = command.address;
                state.mode    = 3'd2;
            end
            3'd2, 3'd3, 3'd4: state.mode = command.code[2:0];
            3'd5: begin
                state.cue  = 1'b0;
                state.mode = 3'd5;
            end
            default: ;
        endcase
        return state;
    endfunction

    function automatic string order_text(input order_event_t events [$], input int start);
        string text = "";
        foreach (events[i])
            text = {text, $sformatf(" %0d in S+%0d", events[i].code, events[i].cycle - start)};
        return text;
    endfunction

    task automatic test_command_order();
        begin_test("direct commands around a held commit in write order");

        // Keep the bridge from stalling, so that the two writes come four clocks apart
        stall_percent = 0;
        for (int round = 0; round < 4; round++) begin
            int           tail;
            bit           held_cue;
            logic [3:0]   second;
            logic [23:0]  address, held_address;
            order_event_t held [$];
            order_event_t expected [$];
            order_event_t seen [$];
            pending_t     expected_state, seen_state;

            // Use the cue's three tail clocks, then a held cue and loop whose
            // second release meets the later direct stop
            tail         = round < 3 ? round : 1;
            held_cue     = round == 3;
            second       = held_cue ? 4'd5 : 4'd3;
            address      = 24'h00_5100 + 24'(round);
            held_address = 24'h00_6100 + 24'(round);

            // Hold the commands and a commit on the field's last line
            field_line <= 11'd563;
            if (held_cue) begin
                register_write_packet(12'h010, {8'd0, held_address});
                register_write_packet(12'h011, 32'h9);
                register_write_packet(12'h011, 32'hB);
                held.push_back('{0, 0, 4'd1, held_address});
                held.push_back('{0, 0, 4'd3, held_address});
            end else begin
                register_write_packet(12'h011, 32'hD);
                held.push_back('{0, 0, 4'd5, 24'd0});
            end
            register_write_packet(12'h010, {8'd0, address});
            register_write_packet(12'h00A, 32'h1);
            while (to_card.size() != 0)
                @(posedge clk_memory);
            settle(60);

            // Write a cue and a loop back to back in the first line's tail
            field_line <= 11'd564;
            settle(10);
            order_port.delete();
            order_writes.delete();
            order_boundary = -1;
            order_perform  = -1;
            order_count    = committed_count;
            order_watch    = 1'b1;
            register_write_packet(12'h011, 32'h1);
            register_write_packet(12'h011, {28'd0, second});

            // Raise the scheduler's boundary so that the cue falls in the tail's clock S + tail
            do begin
                @(posedge clk_memory);
                #1;
            end while (!(register_write && register_address == 10'h011));
            repeat (2 - tail) begin
                @(posedge clk_memory);
                #1;
            end
            field_boundary = 1'b1;
            @(posedge clk_memory);
            #1 field_boundary = 1'b0;
            settle(80);
            order_watch = 1'b0;
            field_line <= 11'd100;

            // Expect the direct commands at their writes and the held stop at the perform
            check(order_writes.size() == 2 && order_perform > 0,
                  $sformatf("%0d command writes and a perform in clock %0d seen", order_writes.size(), order_perform));
            if (order_writes.size() != 2 || order_perform <= 0)
                continue;
            check(order_writes[0].cycle == order_boundary - 2 + tail,
                  $sformatf("cue written %0d clocks after S, meant %0d", order_writes[0].cycle - order_boundary + 2, tail));
            check(order_perform > order_boundary, "commit performed before the latch");
            check(order_writes[1].cycle != order_perform, "commit performed in the clock of a write");
            expected.push_back('{0, 0, 4'd1, address});
            if (order_writes[1].cycle < order_perform)
                expected.push_back('{0, 0, second, address});
            foreach (held[i])
                expected.push_back(held[i]);
            if (order_writes[1].cycle > order_perform)
                expected.push_back('{0, 0, second, address});
            foreach (order_port[i])
                if (order_port[i].player == 0)
                    seen.push_back(order_port[i]);
            $display("  cue written in S+%0d, %0d in S+%0d, commit performed in S+%0d, port:%s",
                     tail, second, order_writes[1].cycle - order_boundary + 2, order_perform - order_boundary + 2,
                     order_text(seen, order_boundary - 2));

            check(seen.size() == expected.size(),
                  $sformatf("round %0d: %0d commands reached the port, want %0d", round, seen.size(), expected.size()));
            foreach (seen[i]) begin
                check(seen[i].cycle > order_boundary + 1, $sformatf("round %0d: command in the latch clock", round));
                if (i < expected.size())
                    check(seen[i].code == expected[i].code
                          && (expected[i].code != 4'd1 || seen[i].address == expected[i].address),
                          $sformatf("round %0d: command %0d is %0d at %h, want %0d at %h", round, i, seen[i].code,
                                    seen[i].address, expected[i].code, expected[i].address));
                if (i > 0)
                    check(seen[i].cycle > seen[i - 1].cycle, $sformatf("round %0d: two commands in one clock", round));
            end

            // Compare the scheduler's pending cue and mode
            expected_state = '{1'b0, 3'd0, 24'd0};
            seen_state = '{1'b0, 3'd0, 24'd0};
            foreach (expected[i])
                expected_state = pending_after(expected_state, expected[i]);
            foreach (seen[i])
                seen_state = pending_after(seen_state, seen[i]);
            check(seen_state.cue == expected_state.cue && seen_state.mode == expected_state.mode
                  && (!expected_state.cue || seen_state.address == expected_state.address),
                  $sformatf("round %0d: pending cue %0d mode %0d address %h, want cue %0d mode %0d address %h", round,
                            seen_state.cue, seen_state.mode, seen_state.address,
                            expected_state.cue, expected_state.mode, expected_state.address));
        end
        stall_percent = 10;
        end_test();
    endtask

    // Watchdog
    initial begin
        #20ms;
        $display("watchdog expired in %s", test_name);
        $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
        $finish;
    end

    initial begin
        $display("bridge unit tests starting");
        test_power_on();
        test_registers();
        test_cue_refused();
        test_memory_writes();
        test_fence();
        test_protocol_error();
        test_stuffing();
        test_memory_reset();
        test_bridge_reset();
        test_first_cycle_after_reset();
        test_settings_commit();
        test_command_order();
        test_pc1_memory_reset_with_held_words();
        test_pc3_stale_clear();
        test_pc4_bridge_reset_at_fence();
        test_flash();
        foreach (failed_names[i])
            $display("missed: %s", failed_names[i]);
        $display("%0d passed, %0d failed", tests_passed, tests_failed);
        $finish;
    end

endmodule
