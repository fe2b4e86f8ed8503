// Configuration flash writer

module flash_writer #(
    parameter logic [23:0] GOLDEN_BOUNDARY  = 24'h80_0000,
    parameter logic [23:0] JUMP_TABLE_BLOCK = 24'hFF_0000,
    parameter int          RELOAD_CLOCKS    = 1250,
    parameter int          CLOCK_DIVIDE     = 4,
    parameter bit          USE_USRMCLK      = 1
) (
    input  logic        clk_memory,
    input  logic        reset_memory,

    input  logic        flash_register_write,
    input  logic        flash_register_read,
    input  logic [7:0]  flash_register_address,
    input  logic [31:0] flash_register_write_data,
    output logic [31:0] flash_register_read_data,

    output logic        flash_cs_n,
    output logic        flash_mosi,
    input  logic        flash_miso,
    output logic        flash_wp_n,
    output logic        flash_hold_n,
    output logic        flash_sclk,

    output logic        reload_request
);

    localparam logic [7:0] ADDRESS_COMMAND  = 8'h00;
    localparam logic [7:0] ADDRESS_ADDRESS  = 8'h01;
    localparam logic [7:0] ADDRESS_BOUNDARY = 8'h02;
    localparam logic [7:0] ADDRESS_RELOAD   = 8'h03;

    localparam logic [31:0] RELOAD_KEY = 32'h424F_4F54;

    localparam logic [7:0] OPCODE_PAGE_PROGRAM   = 8'h02;
    localparam logic [7:0] OPCODE_READ           = 8'h03;
    localparam logic [7:0] OPCODE_WRITE_DISABLE  = 8'h04;
    localparam logic [7:0] OPCODE_READ_STATUS    = 8'h05;
    localparam logic [7:0] OPCODE_WRITE_ENABLE   = 8'h06;
    localparam logic [7:0] OPCODE_ERASE_4K       = 8'h20;
    localparam logic [7:0] OPCODE_ERASE_32K      = 8'h52;
    localparam logic [7:0] OPCODE_READ_ID        = 8'h9F;
    localparam logic [7:0] OPCODE_RELEASE        = 8'hAB;
    localparam logic [7:0] OPCODE_ERASE_64K      = 8'hD8;

    assign flash_wp_n   = 1'b1;
    assign flash_hold_n = 1'b1;

    // Page buffer of 64 words with byte writes and one read port
    (* ram_style = "distributed" *)
    logic [31:0] page [64];
    logic [31:0] page_word;
    logic        page_space;
    logic [5:0]  page_entry;

    assign page_space = flash_register_address[7:6] == 2'b01;
    assign page_entry = flash_register_address[5:0];

    // Classify the command written by the host
    logic [7:0] new_opcode;
    logic [8:0] new_length;
    logic       known_opcode;
    logic       new_has_address;
    logic       new_writes_data;
    logic       new_reads_data;
    logic       new_modifies;

    // Decode the held address and data a clock before the write
    // The packet decoder holds both for at least two clocks before it strobes a
    // write, so these registers already see the write's own address and data,
    // and the sequencer's start and refusal take only their decoded flags.
    logic       command_selected, address_selected, reload_selected, key_matched;
    logic [7:0] held_opcode;
    logic [8:0] held_length;
    logic       opcode_known;
    logic       opcode_has_address;
    logic       opcode_writes_data;
    logic       opcode_reads_data;
    logic       opcode_modifies;

    always_ff @(posedge clk_memory) begin
        command_selected <= flash_register_address == ADDRESS_COMMAND;
        address_selected <= flash_register_address == ADDRESS_ADDRESS;
        reload_selected  <= flash_register_address == ADDRESS_RELOAD;
        key_matched      <= flash_register_write_data == RELOAD_KEY;
        held_opcode      <= flash_register_write_data[7:0];
        held_length      <= flash_register_write_data[24:16] > 9'd256 ? 9'd256
                                                                     : flash_register_write_data[24:16];
        known_opcode     <= opcode_known;
        new_has_address  <= opcode_has_address;
        new_writes_data  <= opcode_writes_data;
        new_reads_data   <= opcode_reads_data;
        new_modifies     <= opcode_modifies;
    end

    assign new_opcode = held_opcode;
    assign new_length = held_length;

    // Classify the opcode on its way into the held registers
    always_comb begin
        opcode_known       = 1'b1;
        opcode_has_address = 1'b0;
        opcode_writes_data = 1'b0;
        opcode_reads_data  = 1'b0;
        opcode_modifies    = 1'b0;
        case (flash_register_write_data[7:0])
            OPCODE_READ: begin
                opcode_has_address = 1'b1;
                opcode_reads_data  = 1'b1;
            end
            OPCODE_READ_STATUS, OPCODE_READ_ID:
                opcode_reads_data = 1'b1;
            OPCODE_WRITE_ENABLE, OPCODE_WRITE_DISABLE, OPCODE_RELEASE: ;
            OPCODE_PAGE_PROGRAM: begin
                opcode_has_address = 1'b1;
                opcode_writes_data = 1'b1;
                opcode_modifies    = 1'b1;
            end
            OPCODE_ERASE_4K, OPCODE_ERASE_32K, OPCODE_ERASE_64K: begin
                opcode_has_address = 1'b1;
                opcode_modifies    = 1'b1;
            end
            default:
                opcode_known = 1'b0;
        endcase
    end

    logic [23:0] flash_address;
    logic        busy;
    logic        refused;
    logic [7:0]  opcode;
    logic        has_address;
    logic        writes_data;
    logic        reads_data;
    logic [8:0]  length;
    logic        command_write;
    logic        start;

    assign command_write = flash_register_write && command_selected;
    assign start         = command_write && !busy && !reload_request;

    // Refuse unknown opcodes and any change to the golden image or the jump table.
    // Both limits are multiples of 64 KB, so the block of the address decides.
    logic refuse;
    assign refuse = !known_opcode || (new_modifies && flash_address < GOLDEN_BOUNDARY)
                    || (new_modifies && flash_address >= JUMP_TABLE_BLOCK);

    // SPI sequencer
    typedef enum logic [1:0] {
        IDLE,
        SELECT,
        SHIFT,
        DESELECT
    } spi_state_t;

    spi_state_t  spi_state;
    localparam int DIVIDE_WIDTH = $clog2(CLOCK_DIVIDE + 1);
    localparam logic [DIVIDE_WIDTH-1:0] DIVIDE_LAST = DIVIDE_WIDTH'(CLOCK_DIVIDE - 1);

    logic [DIVIDE_WIDTH-1:0] divide_count;
    logic        clock_high;
    logic [2:0]  bit_index;
    logic [8:0]  byte_index;
    logic [8:0]  byte_count;
    logic [7:0]  shift_out;
    logic [6:0]  shift_in;
    logic        miso_sample;
    logic        select_n;
    logic [8:0]  header_bytes;

    assign header_bytes = has_address ? 9'd4 : 9'd1;

    // Decide the next byte ahead of time
    // These registers follow byte_index a few clocks late. That is safe because
    // byte_index moves at most once a byte (64 clocks) and they are read only
    // at the end of the byte.
    logic [8:0]  next_index;
    logic [7:0]  data_index;
    logic        next_in_data;
    logic        next_is_last;
    logic        byte_in_data;
    logic [7:0]  byte_data_index;
    logic [7:0]  engine_index;
    logic [7:0]  next_byte;

    always_ff @(posedge clk_memory) begin
        byte_count      <= header_bytes + length;
        next_index      <= byte_index + 9'd1;
        data_index      <= 8'(byte_index + 9'd1 - header_bytes);
        next_in_data    <= byte_index + 9'd1 >= header_bytes;
        next_is_last    <= byte_index + 9'd1 == byte_count;
        byte_in_data    <= byte_index >= header_bytes;
        byte_data_index <= 8'(byte_index - header_bytes);
        engine_index    <= data_index;
    end

    // Pick the byte that follows byte_index
    always_ff @(posedge clk_memory) begin
        case (next_index)
            9'd1:    next_byte <= has_address ? flash_address[23:16] : 8'h00;
            9'd2:    next_byte <= has_address ? flash_address[15:8]  : 8'h00;
            9'd3:    next_byte <= has_address ? flash_address[7:0]   : 8'h00;
            default: next_byte <= 8'h00;
        endcase
        if (writes_data && next_in_data)
            next_byte <= page_word[8 * engine_index[1:0] +: 8];
    end

    // Sample MISO in its I/O cell
    (* syn_useioff, keep *)
    always_ff @(posedge clk_memory or posedge reset_memory) begin
        if (reset_memory)
            miso_sample <= 1'b0;
        else
            miso_sample <= flash_miso;
    end

    logic       capture_write;
    logic [7:0] capture_index;
    logic [7:0] capture_byte;

    always_ff @(posedge clk_memory or posedge reset_memory) begin
        if (reset_memory) begin
            flash_address <= '0;
            busy          <= 1'b0;
            refused       <= 1'b0;
            opcode        <= '0;
            has_address   <= 1'b0;
            writes_data   <= 1'b0;
            reads_data    <= 1'b0;
            length        <= '0;
            spi_state     <= IDLE;
            divide_count  <= '0;
            clock_high    <= 1'b0;
            bit_index     <= '0;
            byte_index    <= '0;
            shift_out     <= '0;
            shift_in      <= '0;
            select_n      <= 1'b1;
            capture_write <= 1'b0;
            capture_index <= '0;
            capture_byte  <= '0;
        end else begin
            capture_write <= 1'b0;

            if (flash_register_write && address_selected && !busy)
                flash_address <= flash_register_write_data[23:0];

            // Refuse a command written while another one runs or a reload is under way
            if (command_write && busy)
                refused <= 1'b1;
            if (command_write && reload_request)
                refused <= 1'b1;

            // Start or refuse a command
            if (start) begin
                opcode  <= new_opcode;
                refused <= refuse;
                if (!refuse) begin
                    busy         <= 1'b1;
                    has_address  <= new_has_address;
                    writes_data  <= new_writes_data;
                    reads_data   <= new_reads_data;
                    length       <= (new_writes_data || new_reads_data) ? new_length : 9'd0;
                    byte_index   <= '0;
                    bit_index    <= 3'd7;
                    shift_out    <= new_opcode;
                    divide_count <= '0;
                    clock_high   <= 1'b0;
                    select_n     <= 1'b0;
                    spi_state    <= SELECT;
                end
            end

            case (spi_state)
                // Hold CS low half a clock before the first rising edge
                SELECT: begin
                    divide_count <= divide_count + 1'b1;
                    if (divide_count == DIVIDE_LAST) begin
                        divide_count <= '0;
                        clock_high   <= 1'b1;
                        spi_state    <= SHIFT;
                    end
                end

                SHIFT: begin
                    divide_count <= divide_count + 1'b1;
                    if (divide_count == DIVIDE_LAST) begin
                        divide_count <= '0;
                        if (clock_high) begin
                            // Sample MISO at the end of the high phase
                            shift_in   <= {shift_in[5:0], miso_sample};
                            clock_high <= 1'b0;
                            if (bit_index == 3'd0) begin
                                if (reads_data && byte_in_data) begin
                                    capture_write <= 1'b1;
                                    capture_index <= byte_data_index;
                                    capture_byte  <= {shift_in[6:0], miso_sample};
                                end
                                if (next_is_last) begin
                                    bit_index <= 3'd7;
                                    spi_state <= DESELECT;
                                end else begin
                                    byte_index <= next_index;
                                    bit_index  <= 3'd7;
                                    shift_out  <= next_byte;
                                end
                            end else begin
                                bit_index  <= bit_index - 3'd1;
                            end
                        end else begin
                            clock_high <= 1'b1;
                        end
                    end
                end

                // Keep CS high for a whole SPI clock before the next command
                DESELECT: begin
                    select_n     <= 1'b1;
                    divide_count <= divide_count + 1'b1;
                    if (divide_count == DIVIDE_LAST) begin
                        divide_count <= '0;
                        bit_index    <= bit_index - 3'd1;
                        if (bit_index == 3'd6) begin
                            busy      <= 1'b0;
                            spi_state <= IDLE;
                        end
                    end
                end

                default: ;
            endcase
        end
    end

    // Reload pulse towards PROGRAMN
    localparam int RELOAD_WIDTH = $clog2(RELOAD_CLOCKS + 1);

    logic                    reload_write;
    logic                    reload_refused;
    logic                    reload_expired;
    logic                    flash_idle;
    logic [RELOAD_WIDTH-1:0] reload_count;

    assign reload_write = flash_register_write && reload_selected;

    always_ff @(posedge clk_memory or posedge reset_memory) begin
        if (reset_memory) begin
            reload_request <= 1'b0;
            reload_refused <= 1'b0;
            reload_expired <= 1'b0;
            flash_idle     <= 1'b0;
            reload_count   <= '0;
        end else begin
            // Clear the idle flag with every program or erase, set it from a status read.
            // It starts clear, because a reset can come while the flash is erasing.
            if (start && !refuse && new_modifies)
                flash_idle <= 1'b0;
            else if (capture_write && opcode == OPCODE_READ_STATUS && capture_index == 8'd0)
                flash_idle <= !capture_byte[0];

            // Take the key only while the writer and the flash are idle, because the
            // configuration logic cannot read a flash that is still programming
            if (reload_write) begin
                if (key_matched && !busy && !reload_request && flash_idle) begin
                    reload_request <= 1'b1;
                    reload_count   <= RELOAD_WIDTH'(RELOAD_CLOCKS - 1);
                    reload_refused <= 1'b0;
                end else begin
                    reload_refused <= 1'b1;
                end
            end

            // End the pulse if the device did not reconfigure
            if (reload_request) begin
                if (reload_count == '0) begin
                    reload_request <= 1'b0;
                    reload_expired <= 1'b1;
                end else begin
                    reload_count <= reload_count - 1'b1;
                end
            end
        end
    end

    // Write the page buffer from the host or from a flash read
    logic [5:0] page_address;
    logic [3:0] page_lanes;
    logic [31:0] page_data;

    always_comb begin
        page_lanes   = '0;
        page_address = page_entry;
        page_data    = flash_register_write_data;
        if (busy) begin
            page_address = capture_write ? capture_index[7:2] : engine_index[7:2];
            page_data    = {4{capture_byte}};
            if (capture_write)
                page_lanes[capture_index[1:0]] = 1'b1;
        end else if (flash_register_write && page_space) begin
            page_lanes = 4'b1111;
        end
    end

    always_ff @(posedge clk_memory) begin
        for (int lane = 0; lane < 4; lane++)
            if (page_lanes[lane])
                page[page_address][8*lane +: 8] <= page_data[8*lane +: 8];
        page_word <= page[page_address];
    end

    // Answer register reads one cycle later, and page reads from the read port
    logic        read_page;
    logic [31:0] control_word;

    always_ff @(posedge clk_memory or posedge reset_memory) begin
        if (reset_memory) begin
            read_page    <= 1'b0;
            control_word <= '0;
        end else if (flash_register_read) begin
            read_page <= page_space;
            case (flash_register_address)
                ADDRESS_COMMAND:  control_word <= {7'd0, length, opcode, 6'd0, refused, busy};
                ADDRESS_ADDRESS:  control_word <= {8'd0, flash_address};
                ADDRESS_BOUNDARY: control_word <= {8'd0, GOLDEN_BOUNDARY};
                ADDRESS_RELOAD:   control_word <= {28'd0, reload_expired, flash_idle, reload_refused,
                                                   reload_request};
                default:          control_word <= '0;
            endcase
        end
    end
    assign flash_register_read_data = read_page ? page_word : control_word;

    // Register MOSI in its I/O cell, from the same terms as the sequencer
    (* syn_useioff, keep *)
    always_ff @(posedge clk_memory or posedge reset_memory) begin
        if (reset_memory) begin
            flash_mosi <= 1'b0;
        end else if (spi_state == SELECT) begin
            flash_mosi <= shift_out[7];
        end else if (spi_state == SHIFT && divide_count == DIVIDE_LAST && clock_high) begin
            if (bit_index != 3'd0)
                flash_mosi <= shift_out[bit_index - 3'd1];
            else if (!next_is_last)
                flash_mosi <= next_byte[7];
        end
    end

    // Register chip select in its I/O cell
    // The pin follows the sequencer a clock late, so the register write that
    // starts a command does not have to reach the pad in one clock. Chip select
    // then leads the first rising SPI clock by three memory clocks instead of
    // four and trails the last falling one by two instead of one.
    (* syn_useioff, keep *)
    always_ff @(posedge clk_memory or posedge reset_memory) begin
        if (reset_memory)
            flash_cs_n <= 1'b1;
        else
            flash_cs_n <= select_n;
    end

    // Drive the SPI clock through the configuration clock pin
    logic spi_clock;
    assign spi_clock  = clock_high;
    assign flash_sclk = spi_clock;

    generate
        if (USE_USRMCLK) begin : configuration_clock
            USRMCLK user_clock (
                .USRMCLKI  (spi_clock),
                .USRMCLKTS (1'b0)
            );
        end
    endgenerate

endmodule
