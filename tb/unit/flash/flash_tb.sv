// Field update testbench

`timescale 1ns / 1ps

module flash_tb;

    localparam logic [23:0] BOUNDARY       = 24'h80_0000;
    localparam int          JUMP_BLOCK     = 'hFF_0000;
    localparam int          RECORD_ADDRESS = 'h80_0000;
    localparam int          BOOT_ADDRESS   = 'h81_0000;
    localparam int          IMAGE_ADDRESS  = 'h81_0100;
    localparam int          RECORD_BYTES   = 24;
    localparam int          RELOAD_CLOCKS  = 1250;
    localparam logic [31:0] RELOAD_KEY     = 32'h424F_4F54;
    localparam int          FLASH_BYTES    = 'h100_0000;
    localparam int          SPARE_BLOCK    = 'hF0_0000;

    logic        clk_memory = 1'b0;
    logic        host_reset = 1'b1;
    logic        reset_memory;

    logic        flash_register_write = 1'b0;
    logic        flash_register_read = 1'b0;
    logic [7:0]  flash_register_address = '0;
    logic [31:0] flash_register_write_data = '0;
    logic [31:0] flash_register_read_data;
    logic        flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n, flash_sclk;
    logic        reload_request;

    always #4 clk_memory = ~clk_memory;

    flash_writer writer (.*);

    // The configuration logic owns the flash pins and holds the fabric in reset while it loads
    logic bus_sclk, bus_cs_n, bus_mosi, configuring;
    logic configuration_sclk, configuration_cs_n, configuration_mosi;

    configuration_model configuration (
        .programn(!reload_request), .configuring(configuring),
        .sclk(configuration_sclk), .cs_n(configuration_cs_n), .mosi(configuration_mosi), .miso(flash_miso)
    );

    assign reset_memory = host_reset || configuring;
    assign bus_sclk     = configuring ? configuration_sclk : flash_sclk;
    assign bus_cs_n     = configuring ? configuration_cs_n : flash_cs_n;
    assign bus_mosi     = configuring ? configuration_mosi : flash_mosi;

    flash_memory_model #(.GOLDEN_BOUNDARY(BOUNDARY)) chip (
        .sclk(bus_sclk), .cs_n(bus_cs_n), .mosi(bus_mosi), .miso(flash_miso)
    );

    // Measure every reload pulse
    int reload_pulses = 0;
    int pulse_clocks  = 0;
    int last_pulse    = 0;

    always @(posedge clk_memory) begin
        if (reload_request) begin
            pulse_clocks++;
        end else if (pulse_clocks != 0) begin
            last_pulse   = pulse_clocks;
            pulse_clocks = 0;
            reload_pulses++;
        end
    end

    // Bookkeeping
    int    passed = 0;
    int    failed = 0;
    bit    stop_after_failure = 1'b0;
    int    test_failures;
    string test_name;

    task automatic begin_test(input string name);
        test_name     = name;
        test_failures = 0;
        $display("RUN    %s", name);
        $fflush();
    endtask

    function automatic void check(input logic condition, input string message);
        if (!condition) begin
            $display("FAILED %s: %s", test_name, message);
            test_failures++;
        end
    endfunction

    task automatic end_test();
        if (test_failures == 0) begin
            $display("PASS   %s", test_name);
            passed++;
        end else begin
            failed++;
            if (stop_after_failure) begin
                $display("stopping after the first failed test");
                $display("%0d passed, %0d failed", passed, failed);
                $finish;
            end
        end
    endtask

    // Register accesses, driven on the falling edge
    // Address and data lead the write strobe by a clock, as the packet decoder
    // holds them.
    task automatic register_write(input int address, input logic [31:0] value);
        @(negedge clk_memory);
        flash_register_address    = 8'(address);
        flash_register_write_data = value;
        @(negedge clk_memory);
        flash_register_write      = 1'b1;
        @(negedge clk_memory);
        flash_register_write = 1'b0;
    endtask

    task automatic register_read(input int address, output logic [31:0] value);
        @(negedge clk_memory);
        flash_register_read    = 1'b1;
        flash_register_address = 8'(address);
        @(negedge clk_memory);
        flash_register_read = 1'b0;
        value = flash_register_read_data;
    endtask

    task automatic wait_idle(output logic [31:0] status, output logic timed_out);
        int polls = 0;
        do begin
            register_read('h100, status);
            polls++;
        end while (status[0] && polls < 40000);
        timed_out = status[0];
    endtask

    task automatic command(input logic [7:0] opcode, input int length, output logic [31:0] status);
        logic timed_out;
        register_write('h100, {7'd0, 9'(length), 8'd0, opcode});
        wait_idle(status, timed_out);
        check(!timed_out, $sformatf("opcode %02x stays busy", opcode));
    endtask

    // Reset the memory domain asynchronously and release it after a clock edge
    task automatic pulse_reset();
        #1;
        host_reset = 1'b1;
        repeat (3) @(posedge clk_memory);
        @(negedge clk_memory);
        host_reset = 1'b0;
    endtask

    // Switch the card off and on: the flash stops, the device loads from address 0
    task automatic power_cycle();
        #1;
        host_reset = 1'b1;
        chip.power_cycle();
        configuration.power_on();
        repeat (3) @(posedge clk_memory);
        @(negedge clk_memory);
        host_reset = 1'b0;
    endtask

    // Factory contents: golden image and jump table, with a pattern just below the boundary
    // on the short images. The release images leave it out to compare the whole flash. A card
    // from the field also holds a boot record and a second image, which the update may change.
    bit guard_pattern = 1'b1;
    byte unsigned factory_bytes [FLASH_BYTES];
    byte unsigned protected_bytes [int];

    function automatic byte unsigned pattern_byte(input int location);
        return 8'((location * 37) ^ (location >> 8) ^ 8'hA5);
    endfunction

    task automatic load_factory(input string path);
        int handle;
        int count;
        handle = $fopen(path, "rb");
        if (handle == 0)
            $fatal(1, "cannot open factory image %s", path);
        count = $fread(factory_bytes, handle);
        $fclose(handle);
        if (count != FLASH_BYTES)
            $fatal(1, "factory image %s holds %0d bytes, expected %0d", path, count, FLASH_BYTES);

        chip.memory.delete();
        protected_bytes.delete();
        for (int location = 0; location < FLASH_BYTES; location++)
            if (factory_bytes[location] != 8'hFF) begin
                chip.memory[location] = factory_bytes[location];
                if (location < int'(BOUNDARY) || location >= JUMP_BLOCK)
                    protected_bytes[location] = factory_bytes[location];
            end
        if (guard_pattern)
            for (int location = 'h7F_0000; location < 'h80_0000; location++) begin
                protected_bytes[location] = pattern_byte(location);
                chip.memory[location]     = pattern_byte(location);
            end
        $display("loaded factory image %s, %0d protected bytes, %0d bytes above the boundary", path,
                 protected_bytes.size(), chip.memory.size() - protected_bytes.size());
    endtask

    // Count changed bytes below the boundary and in the jump table block
    function automatic int golden_damage();
        int damage = 0;
        int present = 0;
        foreach (protected_bytes[location])
            if (chip.read_byte(location) != protected_bytes[location])
                damage++;
        foreach (chip.memory[location])
            if (location < int'(BOUNDARY) || location >= JUMP_BLOCK)
                present++;
        return damage + (present - protected_bytes.size()) + chip.golden_changes;
    endfunction

    // Image files and the boot rule of the golden image
    byte unsigned images [string][$];

    task automatic load_image(input string name, input string path);
        int handle;
        int value;
        handle = $fopen(path, "rb");
        if (handle == 0)
            $fatal(1, "cannot open image %s", path);
        images[name] = {};
        forever begin
            value = $fgetc(handle);
            if (value < 0)
                break;
            images[name].push_back(8'(value));
        end
        $fclose(handle);
        $display("loaded image %s, %0d bytes", name, images[name].size());
    endtask

    function automatic logic [31:0] crc32_flash(input int base, input int length);
        logic [31:0] crc = 32'hFFFF_FFFF;
        for (int i = 0; i < length; i++) begin
            crc ^= {24'd0, chip.read_byte(base + i)};
            for (int bit_number = 0; bit_number < 8; bit_number++)
                crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
        end
        return ~crc;
    endfunction

    function automatic logic [31:0] flash_word(input int location);
        return {chip.read_byte(location + 3), chip.read_byte(location + 2),
                chip.read_byte(location + 1), chip.read_byte(location)};
    endfunction

    function automatic logic record_valid();
        return flash_word(RECORD_ADDRESS) == 32'h5550_4C43
            && crc32_flash(RECORD_ADDRESS, 20) == flash_word(RECORD_ADDRESS + 20);
    endfunction

    // Return the address that the golden image would boot, zero for itself
    function automatic int boot_choice();
        int length;
        if (!record_valid())
            return 0;
        if (flash_word(RECORD_ADDRESS + 4) != 1 || flash_word(RECORD_ADDRESS + 8) != IMAGE_ADDRESS)
            return 0;
        length = int'(flash_word(RECORD_ADDRESS + 12));
        if (length <= 0 || IMAGE_ADDRESS + length > JUMP_BLOCK)
            return 0;
        if (crc32_flash(IMAGE_ADDRESS, length) != flash_word(RECORD_ADDRESS + 16))
            return 0;
        return IMAGE_ADDRESS;
    endfunction

    function automatic int image_mismatches(input string name);
        int mismatches = 0;
        foreach (images[name][i])
            if (chip.read_byte(IMAGE_ADDRESS + i) != images[name][i])
                mismatches++;
        return mismatches;
    endfunction

    // Register sequences written by the update tool
    string sequences [string][$];

    task automatic load_sequence(input string name, input string path);
        int    handle;
        string line;
        handle = $fopen(path, "r");
        if (handle == 0)
            $fatal(1, "cannot open sequence %s", path);
        sequences[name] = {};
        while ($fgets(line, handle) > 0)
            sequences[name].push_back(line);
        $fclose(handle);
        $display("loaded sequence %s, %0d lines", name, sequences[name].size());
    endtask

    // Wait for a reload to reconfigure the device, if it does
    task automatic wait_configuration();
        for (int clocks = 0; clocks < RELOAD_CLOCKS + 100 && !configuring; clocks++)
            @(posedge clk_memory);
        if (configuring) begin
            wait (!configuring);
            repeat (4) @(posedge clk_memory);
            @(negedge clk_memory);
        end
    endtask

    // A read that differs ends the sequence, and fails the test unless a stop is expected
    logic expect_stop = 1'b0;

    typedef enum { RUN_COMPLETE, RUN_RESET, RUN_STOP } run_end_t;

    // Hand every sequence to one runner process, so that the simulator builds its body once
    string      run_name;
    run_end_t   run_ending;
    string      run_stop_step;
    logic [7:0] run_stop_opcode;
    int         run_stop_count;
    int         run_reset_delay;
    logic       run_completed;
    logic       run_pending = 1'b0;

    task automatic run_sequence(input string name, input run_end_t ending = RUN_COMPLETE,
                                input string stop_step = "", input logic [7:0] stop_opcode = 0,
                                input int stop_count = 0, input int reset_delay = 0,
                                output logic completed);
        run_name        = name;
        run_ending      = ending;
        run_stop_step   = stop_step;
        run_stop_opcode = stop_opcode;
        run_stop_count  = stop_count;
        run_reset_delay = reset_delay;
        run_pending     = 1'b1;
        wait (!run_pending);
        completed = run_completed;
    endtask

    initial forever begin
        wait (run_pending);
        execute_sequence(run_name, run_ending, run_stop_step, run_stop_opcode, run_stop_count, run_reset_delay,
                         run_completed);
        run_pending = 1'b0;
    end

    // Run a sequence, optionally ending it at the given command of the given step
    task automatic execute_sequence(input string name, input run_end_t ending, input string stop_step,
                                    input logic [7:0] stop_opcode, input int stop_count, input int reset_delay,
                                    output logic completed);
        string       operation;
        string       step;
        int          register_address;
        logic [31:0] value, mask, status;
        int          count = 0;
        int          polls;
        logic        stop_here;
        logic        timed_out;

        completed = 1'b0;
        foreach (sequences[name][line_number]) begin
            void'($sscanf(sequences[name][line_number], "%s", operation));
            case (operation)
                "step": begin
                    void'($sscanf(sequences[name][line_number], "step %s", step));
                    $display("       step %s of %s", step, name);
                    $fflush();
                    if (ending == RUN_STOP && step == stop_step && stop_count == 0) begin
                        $display("       host stops before step %s, line %0d", step, line_number + 1);
                        return;
                    end
                end

                "write": begin
                    void'($sscanf(sequences[name][line_number], "write %h %h", register_address, value));
                    register_write(register_address, value);
                    if (register_address == 'h103)
                        wait_configuration();
                    stop_here = 1'b0;
                    if (ending != RUN_COMPLETE && step == stop_step && register_address == 'h100
                            && value[7:0] == stop_opcode) begin
                        count++;
                        stop_here = count == stop_count;
                    end
                    if (stop_here) begin
                        if (ending == RUN_RESET) begin
                            repeat (reset_delay) @(posedge clk_memory);
                            $display("       memory reset %0d clocks into opcode %02x, line %0d",
                                     reset_delay, stop_opcode, line_number + 1);
                            pulse_reset();
                        end else begin
                            $display("       host stops after opcode %02x, line %0d", stop_opcode, line_number + 1);
                        end
                        return;
                    end
                end

                "read": begin
                    void'($sscanf(sequences[name][line_number], "read %h %h %h", register_address, value, mask));
                    register_read(register_address, status);
                    if ((status & mask) != (value & mask)) begin
                        if (expect_stop)
                            $display("       sequence %s stops at line %0d in step %s", name, line_number + 1, step);
                        else
                            check(1'b0, $sformatf("line %0d: register %03x reads %08x, expected %08x under %08x",
                                                  line_number + 1, register_address, status, value, mask));
                        return;
                    end
                end

                "idle": begin
                    wait_idle(status, timed_out);
                    if (timed_out || status[1]) begin
                        check(1'b0, $sformatf("line %0d: command %s", line_number + 1,
                                              timed_out ? "stays busy" : "refused"));
                        return;
                    end
                end

                "ready": begin
                    polls = 0;
                    do begin
                        command(8'h05, 1, status);
                        register_read('h140, value);
                        polls++;
                    end while (value[0] && polls < 5000);
                    if (value[0]) begin
                        check(1'b0, $sformatf("line %0d: flash stays busy", line_number + 1));
                        return;
                    end
                end

                default: begin
                    check(1'b0, $sformatf("line %0d: unknown operation '%s'", line_number + 1, operation));
                    return;
                end
            endcase
        end
        completed = 1'b1;
    endtask

    function automatic int model_errors();
        return chip.ignored_while_busy + chip.unknown_opcodes + chip.mode_errors;
    endfunction

    function automatic void check_model_clean(input int aborted_expected);
        check(chip.ignored_while_busy == 0,
              $sformatf("%0d commands reached the flash while it was busy", chip.ignored_while_busy));
        check(chip.unknown_opcodes == 0, $sformatf("%0d unknown opcodes", chip.unknown_opcodes));
        check(chip.mode_errors == 0, $sformatf("%0d selects with the clock high", chip.mode_errors));
        check(chip.aborted == aborted_expected,
              $sformatf("%0d commands cut inside a byte, expected %0d", chip.aborted, aborted_expected));
    endfunction

    function automatic void clear_model_counts();
        chip.ignored_while_busy = 0;
        chip.unknown_opcodes    = 0;
        chip.mode_errors        = 0;
        chip.aborted            = 0;
        chip.golden_changes     = 0;
    endfunction

    // CRC-32 of a file from its preamble, as the configuration model signs what it loads
    function automatic logic [31:0] image_signature(input string name, input int length);
        logic [31:0] crc = 32'hFFFF_FFFF;
        int          start = -1;
        for (int i = 0; i + 3 < images[name].size() && start < 0; i++)
            if ({images[name][i], images[name][i + 1], images[name][i + 2], images[name][i + 3]} == 32'hFFFF_BDB3)
                start = i;
        if (start < 0 || start + length > images[name].size())
            return 32'h0;
        for (int i = start; i < start + length; i++) begin
            crc ^= {24'd0, images[name][i]};
            for (int bit_number = 0; bit_number < 8; bit_number++)
                crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
        end
        return ~crc;
    endfunction

    // Compare the whole flash with a file, byte for byte
    string        flash_image_path = "";
    byte unsigned expected [FLASH_BYTES];

    task automatic compare_flash();
        int handle, count, differences, first;
        if (flash_image_path == "")
            return;
        handle = $fopen(flash_image_path, "rb");
        check(handle != 0, $sformatf("cannot open %s", flash_image_path));
        if (handle == 0)
            return;
        count = $fread(expected, handle);
        $fclose(handle);
        check(count == FLASH_BYTES, $sformatf("%s holds %0d bytes", flash_image_path, count));
        differences = 0;
        first       = -1;
        for (int location = 0; location < FLASH_BYTES; location++)
            if (chip.read_byte(location) != expected[location]) begin
                differences++;
                if (first < 0)
                    first = location;
            end
        $display("       flash against %s: %0d bytes differ", flash_image_path, differences);
        check(differences == 0, $sformatf("%0d flash bytes differ from the flash image, the first at %06x",
                                          differences, first));
    endtask

    // Tests

    task automatic flash_ready();
        logic [31:0] status, value;
        int          polls = 0;
        do begin
            command(8'h05, 1, status);
            register_read('h140, value);
            polls++;
        end while (value[0] && polls < 5000);
        check(!value[0], "flash stays busy");
    endtask

    // Start a reload as a host that skips the boot check
    task automatic host_reload();
        flash_ready();
        register_write('h103, RELOAD_KEY);
        wait_configuration();
    endtask

    function automatic void check_loaded(input int address, input string what);
        check(configuration.done, "device is not configured");
        check(configuration.loaded_address == address,
              $sformatf("%s: loaded %06x, expected %06x", what, configuration.loaded_address, address));
    endfunction

    task automatic test_complete(input string name);
        logic completed;
        logic from_second;
        int   pulses;
        begin_test($sformatf("complete update with image %s boots it", name));
        clear_model_counts();
        pulses      = reload_pulses;
        from_second = configuration.loaded_address == BOOT_ADDRESS;
        run_sequence(name, RUN_COMPLETE, "", 0, 0, 0, completed);
        check(completed, "sequence did not complete");
        check(image_mismatches(name) == 0, $sformatf("%0d image bytes differ", image_mismatches(name)));
        check(boot_choice() == IMAGE_ADDRESS, "boot check would not start the second image");
        check(reload_pulses == pulses + 1, "no reload pulse");

        // Run the boot check from the golden image when the update ran on the second image
        if (from_second) begin
            check_loaded(0, "after the reload from the second image");
            run_sequence({"boot ", name}, RUN_COMPLETE, "", 0, 0, 0, completed);
            check(completed, "boot check did not complete");
        end
        check_loaded(BOOT_ADDRESS, "after the reload");
        check_signature(name);
        check(configuration.boot_address == 0, "second image does not return to address 0");
        check(golden_damage() == 0, "golden area changed");
        check_model_clean(0);
        compare_flash();
        end_test();
    endtask

    function automatic void check_signature(input string name);
        check(configuration.loaded_signature == image_signature(name, configuration.loaded_length),
              $sformatf("the loaded %0d bytes differ from image %s", configuration.loaded_length, name));
    endfunction

    // A reload asked for while the flash erases or programs waits for a status read that shows it idle
    task automatic test_reload_busy(input int expected_address);
        logic [31:0] value, status;
        int          pulses;
        begin_test("reload refused while the flash erases or programs, taken once it is idle");
        clear_model_counts();
        pulses = reload_pulses;
        flash_ready();

        register_write('h101, SPARE_BLOCK);
        command(8'h06, 0, status);
        command(8'hD8, 0, status);
        check(!status[1], "erase of the spare block refused");
        check(chip.busy(), "flash not busy after the erase command");
        register_write('h103, RELOAD_KEY);
        register_read('h103, value);
        check(value[2:0] == 3'b010, $sformatf("key during an erase: FLASH_RELOAD reads %08x", value));

        // Program erased bytes, which leaves the page as it was but keeps the flash busy
        flash_ready();
        for (int i = 0; i < 64; i++)
            register_write('h140 + i, 32'hFFFF_FFFF);
        register_write('h101, SPARE_BLOCK);
        command(8'h06, 0, status);
        command(8'h02, 256, status);
        check(!status[1], "page program of the spare block refused");
        check(chip.busy(), "flash not busy after the page program");
        register_write('h103, RELOAD_KEY);
        register_read('h103, value);
        check(value[2:0] == 3'b010, $sformatf("key during a page program: FLASH_RELOAD reads %08x", value));
        repeat (RELOAD_CLOCKS + 20) @(posedge clk_memory);
        check(reload_pulses == pulses, "a refused key started a reload");

        host_reload();
        check(reload_pulses == pulses + 1, "the key was not taken once the flash was idle");
        check_loaded(expected_address, "after the reload");
        check(golden_damage() == 0, "golden area changed");
        check_model_clean(0);
        end_test();
    endtask

    // A flash fault after the update: the boot check stops, a forced reload falls back
    task automatic test_corrupted(input string name);
        logic completed;
        int   location, pulses, fallbacks;
        begin_test($sformatf("corrupted image %s falls back to the golden image", name));
        location = IMAGE_ADDRESS + images[name].size() / 2;
        chip.memory[location] = chip.read_byte(location) ^ 8'h10;
        $display("       bit 4 of the flash byte at %06x inverted", location);
        pulses      = reload_pulses;
        expect_stop = 1'b1;
        run_sequence({"boot ", name}, RUN_COMPLETE, "", 0, 0, 0, completed);
        expect_stop = 1'b0;
        check(!completed, "boot check passed");
        check(reload_pulses == pulses, "boot check started a reload");
        power_cycle();
        check_loaded(0, "at power-on");
        fallbacks = configuration.fallbacks;
        host_reload();
        check_loaded(0, "after the forced reload");
        check(configuration.fallbacks == fallbacks + 1, "the jump table was not used");
        check(golden_damage() == 0, "golden area changed");
        end_test();
    endtask

    // Stopped after the record: the golden image boots at power-on, the boot check starts the image
    task automatic test_stopped_before_reload(input string name);
        logic completed;
        int   pulses;
        begin_test($sformatf("update with image %s stopped after the boot record, before the reload", name));
        clear_model_counts();
        pulses = reload_pulses;
        run_sequence(name, RUN_STOP, "reload", 0, 0, 0, completed);
        check(!completed, "sequence was not interrupted");
        check(record_valid(), "no valid boot record");
        check(image_mismatches(name) == 0, $sformatf("%0d image bytes differ", image_mismatches(name)));
        check(reload_pulses == pulses, "a reload was started");
        power_cycle();
        check_loaded(0, "at power-on");
        check(golden_damage() == 0, "golden area changed");
        end_test();
    endtask

    task automatic test_return_to_golden();
        int fallbacks;
        begin_test("reload from the second image returns to the golden image");
        fallbacks = configuration.fallbacks;
        host_reload();
        check_loaded(0, "after the second reload");
        check(configuration.fallbacks == fallbacks, "the jump table was used");
        check(configuration.boot_address == BOOT_ADDRESS, "golden image lost its boot address");
        end_test();
    endtask

    // What the card does after an interruption: boot check, power cycle, forced reload
    task automatic test_after_interruption(input string name, input logic image_incomplete);
        logic completed;
        int   pulses;
        int   fallbacks;

        begin_test("boot check refuses the interrupted update");
        pulses      = reload_pulses;
        expect_stop = 1'b1;
        run_sequence({"boot ", name}, RUN_COMPLETE, "", 0, 0, 0, completed);
        expect_stop = 1'b0;
        check(!completed, "boot check passed");
        check(reload_pulses == pulses, "boot check started a reload");
        end_test();

        begin_test("power cycle after the interruption boots the golden image");
        power_cycle();
        check_loaded(0, "at power-on");
        end_test();

        if (image_incomplete)
            begin_test("forced reload of the interrupted update falls back to the golden image");
        else
            begin_test("forced reload of the interrupted update boots the complete image");
        fallbacks = configuration.fallbacks;
        host_reload();
        check(reload_pulses == pulses + 1, "no reload pulse");
        check_loaded(image_incomplete ? 0 : BOOT_ADDRESS, "after the forced reload");
        check(configuration.fallbacks == fallbacks + (image_incomplete ? 1 : 0), "jump table use");
        check(golden_damage() == 0, "golden area changed");
        end_test();
    endtask

    task automatic test_power_on();
        logic [31:0] value;
        begin_test("power-on boots the golden image");
        check_loaded(0, "at power-on");
        check(configuration.boot_address == BOOT_ADDRESS, "golden image boot address");
        check(configuration.fallbacks == 0, "the jump table was used");
        register_read('h103, value);
        check(value == 32'h0, $sformatf("FLASH_RELOAD reads %08x after reset", value));
        check(reload_request == 1'b0, "reload requested after reset");
        end_test();
    endtask

    task automatic test_boot_sequence(input string name);
        logic completed;
        begin_test($sformatf("power cycle and boot check start image %s", name));
        power_cycle();
        check_loaded(0, "at power-on");
        run_sequence({"boot ", name}, RUN_COMPLETE, "", 0, 0, 0, completed);
        check(completed, "boot check did not complete");
        check_loaded(BOOT_ADDRESS, "after the boot check");
        check_signature(name);
        check_model_clean(0);
        end_test();
    endtask

    // A card from the field runs its second image after the boot check
    task automatic test_field_card(input string name);
        logic completed;
        begin_test($sformatf("card from the field holds image %s and boots it", name));
        clear_model_counts();
        check(record_valid(), "no valid boot record");
        check(boot_choice() == IMAGE_ADDRESS, "boot record does not start the second image");
        check(image_mismatches(name) == 0, $sformatf("%0d image bytes differ", image_mismatches(name)));
        run_sequence({"boot ", name}, RUN_COMPLETE, "", 0, 0, 0, completed);
        check(completed, "boot check did not complete");
        check_loaded(BOOT_ADDRESS, "after the boot check");
        check_signature(name);
        check(configuration.boot_address == 0, "second image does not return to address 0");
        check(golden_damage() == 0, "golden area changed");
        check_model_clean(0);
        end_test();
    endtask

    task automatic test_jump_table_refused();
        logic [31:0] status;
        int          selects_before;
        logic [31:0] addresses [3] = '{32'hFF_0000, 32'hFF_FF00, 32'hFF_FFFF};
        begin_test("jump table block refused");
        clear_model_counts();
        selects_before = chip.selects;
        for (int i = 0; i < 64; i++)
            register_write('h140 + i, 32'h0);

        // Try each change behind a write enable
        foreach (addresses[i]) begin
            register_write('h101, addresses[i]);
            command(8'h06, 0, status);
            command(8'h02, 256, status);
            check(status[1], $sformatf("page program at %06x accepted", addresses[i]));
        end
        register_write('h101, 32'h00FF_F000);
        command(8'h06, 0, status);
        command(8'h20, 0, status);
        check(status[1], "4 KB erase at 0xFFF000 accepted");
        register_write('h101, 32'h00FF_8000);
        command(8'h06, 0, status);
        command(8'h52, 0, status);
        check(status[1], "32 KB erase at 0xFF8000 accepted");
        register_write('h101, 32'h00FF_0000);
        command(8'h06, 0, status);
        command(8'hD8, 0, status);
        check(status[1], "64 KB erase at 0xFF0000 accepted");
        check(chip.selects == selects_before + 6, "a refused command selected the flash");

        // Check that the last page below the block is still accepted
        register_write('h101, 32'h00FE_FF00);
        command(8'h06, 0, status);
        command(8'h02, 4, status);
        check(!status[1], "page program at 0xFEFF00 refused");
        flash_ready();
        check(golden_damage() == 0, "jump table or golden area changed");
        check_model_clean(0);
        end_test();
    endtask

    task automatic test_reload_refused();
        logic [31:0] value, status;
        logic        timed_out;
        int          pulses;
        begin_test("reload key refused");
        pulses = reload_pulses;

        // Refuse the key before any status read
        pulse_reset();
        register_write('h103, RELOAD_KEY);
        register_read('h103, value);
        check(value[3:0] == 4'b0010, $sformatf("key before a status read: FLASH_RELOAD reads %08x", value));

        // Refuse a wrong key
        flash_ready();
        register_read('h103, value);
        check(value[2], "status read did not mark the flash idle");
        register_write('h103, RELOAD_KEY ^ 32'h1);
        register_read('h103, value);
        check(value[1:0] == 2'b10, $sformatf("wrong key: FLASH_RELOAD reads %08x", value));

        // Refuse the key while an erase may still run
        register_write('h101, 32'h0083_0000);
        command(8'h06, 0, status);
        command(8'hD8, 0, status);
        check(!status[1], "erase at 0x830000 refused");
        register_write('h103, RELOAD_KEY);
        register_read('h103, value);
        check(value[2:0] == 3'b010, $sformatf("key during an erase: FLASH_RELOAD reads %08x", value));

        // Refuse the key while the writer runs a command
        flash_ready();
        register_write('h101, 32'h0080_0000);
        register_write('h100, {7'd0, 9'd256, 8'd0, 8'h03});
        register_write('h103, RELOAD_KEY);
        register_read('h103, value);
        check(value[1:0] == 2'b10, $sformatf("key while busy: FLASH_RELOAD reads %08x", value));
        wait_idle(status, timed_out);

        repeat (RELOAD_CLOCKS + 20) @(posedge clk_memory);
        check(reload_pulses == pulses, "a refused key started a reload");
        check_loaded(0, "after the refused keys");
        end_test();
    endtask

    task automatic test_reload_unanswered();
        logic [31:0] value, status;
        int          selects_before;
        int          configurations;
        begin_test("reload pulse that the device does not answer");
        configuration.connected = 1'b0;
        configurations = configuration.configurations;
        flash_ready();
        selects_before = chip.selects;
        register_write('h103, RELOAD_KEY);
        register_read('h103, value);
        check(value[3:0] == 4'b0101, $sformatf("FLASH_RELOAD reads %08x during the pulse", value));
        register_write('h100, {7'd0, 9'd1, 8'd0, 8'h05});
        register_read('h100, status);
        check(status[1:0] == 2'b10, $sformatf("command during the pulse: FLASH_COMMAND reads %08x", status));
        repeat (RELOAD_CLOCKS + 20) @(posedge clk_memory);
        check(last_pulse == RELOAD_CLOCKS, $sformatf("pulse of %0d clocks", last_pulse));
        check(chip.selects == selects_before, "the flash was selected during the pulse");
        register_read('h103, value);
        check(value[3:0] == 4'b1100, $sformatf("FLASH_RELOAD reads %08x after the pulse", value));
        check(configuration.configurations == configurations, "the device reconfigured");
        configuration.connected = 1'b1;
        command(8'h05, 1, status);
        check(!status[1], "status read refused after the pulse");
        end_test();
    endtask

    task automatic test_interrupted(input string title, input string name, input run_end_t ending,
                                    input string stop_step, input logic [7:0] stop_opcode,
                                    input int stop_count, input int reset_delay, input int aborted_expected,
                                    input logic image_incomplete);
        logic        completed;
        logic [31:0] status;
        begin_test(title);
        clear_model_counts();
        run_sequence(name, ending, stop_step, stop_opcode, stop_count, reset_delay, completed);
        check(!completed, "sequence was not interrupted");

        // Access the writer in the first cycle after the reset ends
        if (ending == RUN_RESET) begin
            flash_register_read    = 1'b1;
            flash_register_address = 8'h00;
            @(negedge clk_memory);
            flash_register_read = 1'b0;
            status = flash_register_read_data;
            check(status[1:0] == 2'b00, $sformatf("writer reads %08x after the reset", status));
            command(8'h05, 1, status);
            check(!status[1], "status read refused after the reset");
        end else begin
            repeat (20000) @(posedge clk_memory);
        end

        check(!record_valid(), "a valid boot record remains");
        check(boot_choice() == 0, "golden image would boot the second image");
        check(golden_damage() == 0, "golden area changed");
        check((image_mismatches(name) != 0) == image_incomplete,
              $sformatf("%0d image bytes differ after the interruption", image_mismatches(name)));
        check_model_clean(aborted_expected);
        end_test();
    endtask

    task automatic test_golden_refused();
        logic [31:0] status;
        int          selects_before;
        begin_test("golden area refused");
        clear_model_counts();
        selects_before = chip.selects;

        for (int i = 0; i < 64; i++)
            register_write('h140 + i, 32'h0);

        // Try every change that would reach the golden image, each behind a write enable
        register_write('h101, 32'h007F_FF00);
        command(8'h06, 0, status);
        command(8'h02, 256, status);
        check(status[1], "page program at 0x7FFF00 accepted");
        register_write('h101, 32'h007F_FFFF);
        command(8'h06, 0, status);
        command(8'h02, 1, status);
        check(status[1], "page program at 0x7FFFFF accepted");
        command(8'h06, 0, status);
        command(8'h20, 0, status);
        check(status[1], "4 KB erase at 0x7FFFFF accepted");
        register_write('h101, 32'h007F_8000);
        command(8'h06, 0, status);
        command(8'h52, 0, status);
        check(status[1], "32 KB erase at 0x7F8000 accepted");
        register_write('h101, 32'h0000_0000);
        command(8'h06, 0, status);
        command(8'hD8, 0, status);
        check(status[1], "64 KB erase at 0 accepted");
        command(8'h06, 0, status);
        command(8'h02, 256, status);
        check(status[1], "page program at 0 accepted");
        command(8'h06, 0, status);
        command(8'hC7, 0, status);
        check(status[1], "chip erase 0xC7 accepted");
        command(8'h06, 0, status);
        command(8'h60, 0, status);
        check(status[1], "chip erase 0x60 accepted");
        command(8'h06, 0, status);
        command(8'h01, 1, status);
        check(status[1], "status register write accepted");
        command(8'h06, 0, status);
        command(8'h50, 0, status);
        check(status[1], "volatile status write enable accepted");
        check(chip.selects == selects_before + 10, "a refused command selected the flash");

        // Check that a legal command clears the flag
        command(8'h04, 0, status);
        check(!status[1], "refused flag stays set after a legal command");
        check(golden_damage() == 0, "golden area changed");
        check_model_clean(0);
        end_test();
    endtask

    task automatic test_busy_refused();
        logic [31:0] status;
        logic [31:0] address;
        logic        timed_out;
        begin_test("command and address written while busy");
        register_write('h101, 32'h0080_0000);
        register_write('h100, {7'd0, 9'd256, 8'd0, 8'h03});
        register_write('h100, {7'd0, 9'd1, 8'd0, 8'h05});
        register_write('h101, 32'h0000_0000);
        register_read('h100, status);
        check(status[0] && status[1], $sformatf("second command not refused (%08x)", status));
        check(status[15:8] == 8'h03, "opcode of the running command changed");
        register_read('h101, address);
        check(address == 32'h0080_0000, "address changed while busy");
        wait_idle(status, timed_out);
        command(8'h05, 1, status);
        check(!status[1], "status read refused once idle");
        check_model_clean(0);
        end_test();
    endtask

    task automatic load_inputs(input string name, input string suffix);
        string path;
        if (!$value$plusargs({"image_", suffix, "=%s"}, path)) $fatal(1, "+image_%s= missing", suffix);
        load_image(name, path);
        if (!$value$plusargs({"sequence_", suffix, "=%s"}, path)) $fatal(1, "+sequence_%s= missing", suffix);
        load_sequence(name, path);
        if (!$value$plusargs({"boot_", suffix, "=%s"}, path)) $fatal(1, "+boot_%s= missing", suffix);
        load_sequence({"boot ", name}, path);
    endtask

    // Run a test plan, calling each test from one place so that the simulator builds it once
    task automatic run_plan(input string plan [$]);
        string      kind, name, key, title, stop_step;
        run_end_t   ending;
        logic [7:0] stop_opcode;
        int         stop_count, reset_delay, aborted;
        logic       incomplete;
        foreach (plan[index]) begin
            name = "";
            void'($sscanf(plan[index], "%s %s", kind, name));
            case (kind)
                "power_on":          test_power_on();
                "golden_refused":    test_golden_refused();
                "busy_refused":      test_busy_refused();
                "jump_refused":      test_jump_table_refused();
                "reload_refused":    test_reload_refused();
                "reload_unanswered": test_reload_unanswered();
                "complete":          test_complete(name);
                "return":            test_return_to_golden();
                "reload_busy":       test_reload_busy(BOOT_ADDRESS);
                "corrupted":         test_corrupted(name);
                "stopped":           test_stopped_before_reload(name);
                "boot":              test_boot_sequence(name);
                "field":             test_field_card(name);
                "after":             test_after_interruption(name, 1'b1);
                "after_complete":    test_after_interruption(name, 1'b0);
                "interrupted": begin
                    void'($sscanf(plan[index], "%s %s %s", kind, name, key));
                    case (key)
                        "program": begin
                            title       = $sformatf("memory reset while image %s is programmed", name);
                            ending      = RUN_RESET;
                            stop_step   = "program";
                            stop_opcode = 8'h02;
                            reset_delay = 5000;
                            aborted     = 1;
                            incomplete  = 1'b1;
                            stop_count  = name == "U" ? 1000 : 20;
                        end
                        "erase_stop": begin
                            title       = $sformatf("host stops while image %s is erased", name);
                            ending      = RUN_STOP;
                            stop_step   = "erase";
                            stop_opcode = 8'hD8;
                            stop_count  = 1;
                            reset_delay = 0;
                            aborted     = 0;
                            incomplete  = 1'b1;
                        end
                        "erase": begin
                            title       = "memory reset while a block erase runs";
                            ending      = RUN_RESET;
                            stop_step   = "erase";
                            stop_opcode = 8'hD8;
                            reset_delay = 800;
                            aborted     = 0;
                            incomplete  = 1'b1;
                            stop_count  = name == "U" ? 3 : 1;
                        end
                        "record": begin
                            title       = "memory reset while the boot record is programmed";
                            ending      = RUN_RESET;
                            stop_step   = "record";
                            stop_opcode = 8'h02;
                            stop_count  = 1;
                            reset_delay = 900;
                            aborted     = 1;
                            incomplete  = 1'b0;
                        end
                        "before_record": begin
                            title       = "host stops before the boot record";
                            ending      = RUN_STOP;
                            stop_step   = "record";
                            stop_opcode = 8'h00;
                            stop_count  = 0;
                            reset_delay = 0;
                            aborted     = 0;
                            incomplete  = 1'b0;
                        end
                        default: $fatal(1, "unknown interruption %s", key);
                    endcase
                    test_interrupted(title, name, ending, stop_step, stop_opcode, stop_count, reset_delay, aborted,
                                     incomplete);
                end
                default: $fatal(1, "unknown test %s", kind);
            endcase
        end
    endtask

    // Short images exercise every writer rule
    string short_plan [$] = '{
        "power_on", "golden_refused", "busy_refused", "jump_refused", "reload_refused", "reload_unanswered",
        "complete A", "return", "reload_busy",
        "interrupted B program", "after B", "complete B",
        "interrupted A erase_stop", "after A", "complete A",
        "interrupted B erase", "after B", "complete B",
        "interrupted A record", "after_complete A", "complete A",
        "interrupted B before_record", "after_complete B", "complete B",
        "stopped A", "boot A",
        "corrupted A", "complete A",
        "boot A"
    };

    // The release's own second image, one case a run because each update takes minutes. The
    // over cases start from a card that runs the previous release (image P) and update it from there.
    string whole_plans [string][$] = '{
        "complete":      '{"power_on", "complete U", "return", "reload_busy", "return", "corrupted U", "complete U"},
        "erase":         '{"power_on", "interrupted U erase", "after U", "complete U"},
        "program":       '{"power_on", "interrupted U program", "after U", "complete U"},
        "record":        '{"power_on", "interrupted U before_record", "after_complete U", "complete U"},
        "reload":        '{"power_on", "stopped U", "boot U"},
        "over_complete": '{"power_on", "field P", "complete U", "return", "reload_busy", "return", "corrupted U",
                           "complete U"},
        "over_erase":    '{"power_on", "field P", "interrupted U erase", "after U", "complete U"},
        "over_program":  '{"power_on", "field P", "interrupted U program", "after U", "complete U"},
        "over_record":   '{"power_on", "field P", "interrupted U before_record", "after_complete U", "complete U"},
        "over_reload":   '{"power_on", "field P", "stopped U", "boot U"}
    };

    initial begin
        string       path, name;
        logic [31:0] value;

        stop_after_failure = $test$plusargs("stop_after_failure");
        guard_pattern      = !$test$plusargs("whole_image");
        if (!$value$plusargs("factory=%s", path)) $fatal(1, "+factory= missing");
        load_factory(path);
        void'($value$plusargs("flash_image=%s", flash_image_path));

        // Accept test bitstreams with fewer frames than the device
        if ($test$plusargs("short_images"))
            configuration.full_device = 1'b0;

        configuration.power_on();
        repeat (4) @(posedge clk_memory);
        @(negedge clk_memory);
        host_reset = 1'b0;

        begin_test("boundary register");
        register_read('h102, value);
        check(value == 32'h0080_0000, $sformatf("FLASH_BOUNDARY reads %08x", value));
        end_test();

        if ($value$plusargs("whole_image=%s", name)) begin
            if (!whole_plans.exists(name))
                $fatal(1, "unknown whole image case %s", name);
            load_inputs("U", "a");
            if (name.substr(0, 4) == "over_") begin
                if (!$value$plusargs("image_p=%s", path)) $fatal(1, "+image_p= missing");
                load_image("P", path);
                if (!$value$plusargs("boot_p=%s", path)) $fatal(1, "+boot_p= missing");
                load_sequence("boot P", path);
            end
            run_plan(whole_plans[name]);
        end else begin
            load_inputs("A", "a");
            load_inputs("B", "b");
            run_plan(short_plan);
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Watchdog
    int limit_ms = 2000;

    initial begin
        void'($value$plusargs("limit_ms=%d", limit_ms));
        repeat (limit_ms) #1ms;
        $display("FAILED watchdog: simulation ran past %0d ms", limit_ms);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
