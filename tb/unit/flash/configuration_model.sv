// ECP5 configuration logic at the flash

`timescale 1ns / 1ps

module configuration_model #(
    parameter realtime     ACCEPT_TIME     = 1us,
    parameter realtime     HALF_PERIOD     = 5ns,
    parameter int          PREAMBLE_WINDOW = 1024,
    parameter int          DUMMY_LIMIT     = 4096,
    parameter int          JUMP_TABLE      = 'hFF_FF00,
    parameter logic [31:0] DEVICE_IDCODE   = 32'h4111_3043,
    parameter int          DEVICE_FRAMES   = 13294,
    parameter int          FRAME_BITS      = 1136,
    parameter bit          FULL_DEVICE     = 1'b1
) (
    input  logic programn,
    output logic configuring,
    output logic sclk,
    output logic cs_n,
    output logic mosi,
    input  logic miso
);

    localparam int          FRAME_BYTES     = FRAME_BITS / 8;
    localparam int          PACKED_BYTES    = (FRAME_BYTES + 7) / 8 * 8;
    localparam int          BOOT_BIT        = 1135;
    localparam logic [31:0] MULTIBOOT       = 32'h0010_0000;
    localparam int          BOOT_FRAMES [8] = '{514, 516, 518, 522, 524, 526, 528, 530};

    // Device state that a reload keeps
    logic  connected      = 1'b1;
    bit    full_device    = FULL_DEVICE;
    logic  done           = 1'b0;
    int    loaded_address = -1;
    int    boot_address   = 0;
    int    configurations = 0;
    int    fallbacks      = 0;
    int    failures       = 0;
    int    short_pulses   = 0;
    string last_reason    = "";

    // What the last successful load read, from the preamble to program DONE
    logic [31:0] loaded_control;
    logic [31:0] loaded_signature;
    int          loaded_length;
    int          loaded_frames;
    int          loaded_ebr_writes;

    initial begin
        configuring = 1'b0;
        sclk        = 1'b0;
        cs_n        = 1'b1;
        mosi        = 1'b0;
    end

    // SPI master in mode 0
    task automatic send_byte(input logic [7:0] value);
        for (int bit_number = 7; bit_number >= 0; bit_number--) begin
            mosi = value[bit_number];
            #(HALF_PERIOD) sclk = 1'b1;
            #(HALF_PERIOD) sclk = 1'b0;
        end
    endtask

    task automatic receive_byte(output logic [7:0] value);
        for (int bit_number = 7; bit_number >= 0; bit_number--) begin
            #(HALF_PERIOD);
            value[bit_number] = miso;
            sclk = 1'b1;
            #(HALF_PERIOD) sclk = 1'b0;
        end
    endtask

    task automatic begin_read(input int address);
        cs_n = 1'b0;
        #(HALF_PERIOD);
        send_byte(8'h03);
        send_byte(8'(address >> 16));
        send_byte(8'(address >> 8));
        send_byte(8'(address));
    endtask

    task automatic end_read();
        #(HALF_PERIOD) cs_n = 1'b1;
        #(4 * HALF_PERIOD);
    endtask

    // Running checks: the bitstream's CRC-16 and a CRC-32 signature of the bytes read
    logic [15:0] crc16;
    logic [31:0] signature;
    int          length;

    function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] value);
        /* verilator no_inline_task */
        logic feedback;
        for (int bit_number = 7; bit_number >= 0; bit_number--) begin
            feedback = crc[15] ^ value[bit_number];
            crc      = {crc[14:0], 1'b0} ^ (feedback ? 16'h8005 : 16'h0000);
        end
        return crc;
    endfunction

    function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] value);
        /* verilator no_inline_task */
        crc ^= {24'd0, value};
        for (int bit_number = 0; bit_number < 8; bit_number++)
            crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
        return crc;
    endfunction

    task automatic next_byte(output logic [7:0] value);
        receive_byte(value);
        crc16     = crc16_byte(crc16, value);
        signature = crc32_byte(signature, value);
        length++;
    endtask

    task automatic skip_bytes(input int count);
        logic [7:0] value;
        repeat (count) next_byte(value);
    endtask

    task automatic next_word(output logic [31:0] word);
        logic [7:0] value;
        for (int index = 0; index < 4; index++) begin
            next_byte(value);
            word = {word[23:0], value};
        end
    endtask

    // Compare the stored CRC-16 with the running one, then restart it
    task automatic check_crc(input string what, output logic good);
        logic [15:0] expected, stored;
        logic [7:0]  value;
        expected = crc16;
        for (int index = 0; index < 2; index++) begin
            next_byte(value);
            stored = {stored[7:0], value};
        end
        good  = stored == expected;
        crc16 = '0;
        if (!good)
            last_reason = $sformatf("CRC-16 of %s is %04x, stored %04x", what, expected, stored);
    endtask

    // Read bytes until the preamble has passed
    task automatic find_preamble(output logic found);
        logic [31:0] window = '0;
        logic [7:0]  value;
        found = 1'b0;
        for (int position = 0; position < PREAMBLE_WINDOW && !found; position++) begin
            receive_byte(value);
            window = {window[23:0], value};
            found  = window == 32'hFFFF_BDB3;
        end
    endtask

    // Compressed frames start on a byte boundary and use a prefix code per byte
    logic [7:0] dictionary [8];
    logic [7:0] frame_data [PACKED_BYTES];
    logic [7:0] bit_buffer;
    int         bits_left;

    task automatic next_bit(output logic value);
        if (bits_left == 0) begin
            next_byte(bit_buffer);
            bits_left = 8;
        end
        value      = bit_buffer[7];
        bit_buffer = bit_buffer << 1;
        bits_left--;
    endtask

    task automatic next_bits(input int count, output logic [7:0] value);
        logic next;
        value = '0;
        repeat (count) begin
            next_bit(next);
            value = {value[6:0], next};
        end
    endtask

    task automatic read_frame(input logic compressed);
        logic       first, second, third;
        logic [7:0] value;
        if (!compressed) begin
            for (int index = 0; index < FRAME_BYTES; index++)
                next_byte(frame_data[index]);
            return;
        end
        bits_left = 0;
        for (int index = 0; index < PACKED_BYTES; index++) begin
            next_bit(first);
            if (!first) begin
                frame_data[index] = 8'h00;
            end else begin
                next_bit(second);
                if (second) begin
                    next_bits(8, frame_data[index]);
                end else begin
                    next_bit(third);
                    next_bits(3, value);
                    frame_data[index] = third ? dictionary[value[2:0]] : 8'h01 << value[2:0];
                end
            end
        end
    endtask

    // Load one bitstream, or follow a jump command, stopping at the first fault
    task automatic load(input int address, output logic loaded, output int next_boot, output logic jumped,
                        output int jump_target);
        logic        found, good, identified, compressed;
        logic [7:0]  opcode, value, boot_bits;
        logic [7:0]  information [3];
        logic [31:0] word, control;
        int          frames, dummy, dummies, ebr_writes, frame_bytes, number;

        loaded      = 1'b0;
        jumped      = 1'b0;
        next_boot   = 0;
        jump_target = 0;
        identified  = 1'b0;
        control     = '0;
        boot_bits   = '0;
        frames      = 0;
        ebr_writes  = 0;
        dummies     = 0;
        begin_read(address);
        find_preamble(found);
        if (!found) begin
            last_reason = $sformatf("no preamble within %0d bytes of %06x", PREAMBLE_WINDOW, address);
            end_read();
            return;
        end
        crc16     = '0;
        signature = 32'hFFFF_FFFF;
        length    = 4;
        for (int index = 3; index >= 0; index--)
            signature = crc32_byte(signature, 8'(32'hFFFF_BDB3 >> (8 * index)));

        forever begin
            // Dummy bytes stay out of the CRC-16
            receive_byte(opcode);
            signature = crc32_byte(signature, opcode);
            length++;
            if (opcode == 8'hFF) begin
                dummies++;
                if (dummies > DUMMY_LIMIT) begin
                    last_reason = $sformatf("no command in %0d bytes before %06x", DUMMY_LIMIT, address + length);
                    break;
                end
                continue;
            end
            dummies = 0;
            crc16   = crc16_byte(crc16, opcode);
            for (int index = 0; index < 3; index++)
                next_byte(information[index]);

            case (opcode)
                8'h3B: crc16 = '0;
                8'h46, 8'hCE: ;
                8'hE2: begin
                    next_word(word);
                    identified = word == DEVICE_IDCODE;
                    if (!identified) begin
                        last_reason = $sformatf("IDCODE %08x, the device is %08x", word, DEVICE_IDCODE);
                        break;
                    end
                end
                8'h22: next_word(control);
                8'h02: begin
                    for (int index = 7; index >= 0; index--)
                        next_byte(dictionary[index]);
                    if (information[0][7]) begin
                        check_crc("the compression dictionary", good);
                        if (!good) break;
                    end
                end
                8'h82, 8'hB8: begin
                    compressed  = opcode == 8'hB8;
                    frames      = {information[1], information[2]};
                    dummy       = int'(information[0][3:0]);
                    frame_bytes = compressed ? PACKED_BYTES : FRAME_BYTES;
                    if (!identified || information[0][7:6] != 2'b10
                            || frames > DEVICE_FRAMES || (full_device && frames != DEVICE_FRAMES)) begin
                        last_reason = $sformatf("%0d frames with settings %02x, identified %0b", frames,
                                                information[0], identified);
                        break;
                    end
                    good = 1'b1;
                    for (int index = 0; index < frames && good; index++) begin
                        read_frame(compressed);
                        check_crc($sformatf("frame %0d at %06x", index, address + length), good);
                        skip_bytes(dummy);
                        number = DEVICE_FRAMES - 1 - index;
                        foreach (BOOT_FRAMES[bit_number])
                            if (number == BOOT_FRAMES[bit_number])
                                boot_bits[bit_number] = frame_data[frame_bytes - 1 - BOOT_BIT / 8][BOOT_BIT % 8];
                    end
                    if (!good) break;
                end
                8'hC2: begin
                    next_word(word);
                    if (information[0][7]) begin
                        check_crc("the USERCODE", good);
                        if (!good) break;
                    end
                end
                8'hF6: next_word(word);
                8'hB2: begin
                    skip_bytes(9 * int'({information[1], information[2]}));
                    check_crc($sformatf("block RAM write %0d", ebr_writes), good);
                    if (!good) break;
                    ebr_writes++;
                end
                8'h7E: begin
                    next_word(word);
                    jump_target = int'(word[23:0]);
                    jumped      = 1'b1;
                    break;
                end
                8'h5E: begin
                    loaded = 1'b1;
                    break;
                end
                default: begin
                    last_reason = $sformatf("unsupported command %02x at %06x", opcode, address + length);
                    break;
                end
            endcase
        end
        end_read();

        // Without the multiboot flag a reload starts the image at address 0 again
        if (loaded) begin
            next_boot         = (control & MULTIBOOT) != 0 ? int'({boot_bits, 16'h0000}) : 0;
            loaded_control    = control;
            loaded_signature  = ~signature;
            loaded_length     = length;
            loaded_frames     = frames;
            loaded_ebr_writes = ebr_writes;
        end
    endtask

    // Configure from an address, falling back through the jump table
    // Every load goes through one call so that the simulator builds the loader once.
    task automatic configure(input int address);
        logic loaded, jumped;
        int   next_boot, target, attempt, from;

        configuring = 1'b1;
        done        = 1'b0;
        configurations++;
        from   = address;
        loaded = 1'b0;
        for (attempt = 0; attempt < 3 && !loaded; attempt++) begin
            load(from, loaded, next_boot, jumped, target);
            if (attempt == 1) begin
                // The jump table must hold a jump and nothing else
                if (!jumped) begin
                    if (loaded)
                        last_reason = "a bitstream in place of the jump table";
                    loaded = 1'b0;
                    break;
                end
                from = target;
            end else if (jumped || !loaded) begin
                if (jumped)
                    last_reason = $sformatf("jump command at %06x", from);
                loaded = 1'b0;
                if (attempt == 2)
                    break;
                fallbacks++;
                $display("       configuration: %s, reading the jump table", last_reason);
                from = JUMP_TABLE;
            end
        end
        if (loaded) begin
            loaded_address = from;
            boot_address   = next_boot;
            last_reason    = "";
            $display("       configuration: loaded the image at %06x (%0d frames, %0d block RAM writes, control %08x), next boot address %06x",
                     loaded_address, loaded_frames, loaded_ebr_writes, loaded_control, boot_address);
        end else begin
            loaded_address = -1;
            failures++;
            $display("       configuration: FAILED, %s, device stays unconfigured", last_reason);
        end
        done        = loaded;
        configuring = 1'b0;
    endtask

    // Power-on and PROGRAMN both hand their start address to one configuring process
    logic power_on_request = 1'b0;
    logic reload_request   = 1'b0;

    task automatic power_on();
        boot_address     = 0;
        configuring      = 1'b1;
        power_on_request = 1'b1;
        wait (!power_on_request);
    endtask

    initial forever begin
        wait (power_on_request || reload_request);
        configure(power_on_request ? 0 : boot_address);
        power_on_request = 1'b0;
        reload_request   = 1'b0;
    end

    // Take a PROGRAMN pulse that outlasts the acceptance time
    initial forever begin
        @(negedge programn);
        for (realtime waited = 0; waited < ACCEPT_TIME && programn === 1'b0; waited += 10ns)
            #10ns;
        if (programn === 1'b0 && connected) begin
            configuring = 1'b1;
            done        = 1'b0;
            wait (programn === 1'b1);
            reload_request = 1'b1;
            wait (!reload_request);
        end else if (programn !== 1'b0) begin
            short_pulses++;
        end
    end

endmodule
