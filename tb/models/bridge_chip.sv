// USB FIFO bridge chip in 245 synchronous FIFO mode

module bridge_chip #(
    parameter real OFFSET_PPM = 0.0,
    parameter real DRIFT_PPM = 0.0
) (
    output logic        clock,
    inout  wire  [15:0] data,
    inout  wire  [1:0]  byte_enable,
    output logic        txe_n,
    output logic        rxf_n,
    input  logic        wr_n,
    input  logic        rd_n,
    input  logic        oe_n,
    input  logic        reset_n
);
    timeunit 1ps;
    timeprecision 1ps;

    localparam int CLOCK_TO_OUTPUT_PS = 3000;

    // Host side queues and stall settings, set by the testbench
    logic [15:0] to_card [$];
    logic [15:0] to_host [$];
    int          stall_percent = 0;
    int          stall_longest = 8;
    longint      words_to_card = 0;
    longint      words_to_host = 0;
    int          errors = 0;

    // Byte enables of the partial words, by their place in the stream to the card.
    // A word is found by the count of words queued before it, so that a cleared
    // queue leaves no entry behind for later words.
    longint      words_queued = 0;
    longint      partial_place [$];
    logic [1:0]  partial_enables [$];

    oscillator #(.NOMINAL_HZ(100.0e6), .OFFSET_PPM(OFFSET_PPM), .DRIFT_PPM(DRIFT_PPM), .DRIFT_PERIOD_US(700.0))
        bridge_oscillator (.run(reset_n !== 1'b0), .clock(clock));

    // Bus drive, as decided at the last clock edge
    logic        drive = 1'b0;
    logic [15:0] drive_data = '0;
    logic [1:0]  drive_enables = 2'b11;
    assign data = drive ? drive_data : 'z;
    assign byte_enable = drive ? drive_enables : 'z;

    int read_stall = 0, write_stall = 0;

    initial begin
        rxf_n = 1'b1;
        txe_n = 1'b1;
    end

    // Find the head word's byte enables
    function automatic logic [1:0] head_enables();
        longint head;
        head = words_queued - longint'(to_card.size());
        while (partial_place.size() != 0 && partial_place[0] < head) begin
            void'(partial_place.pop_front());
            void'(partial_enables.pop_front());
        end
        if (to_card.size() != 0 && partial_place.size() != 0 && partial_place[0] == head) return partial_enables[0];
        return 2'b11;
    endfunction

    always @(posedge clock) begin
        logic moved_to_card, moved_to_host, next_rxf_n, next_txe_n, next_drive;
        logic [15:0] next_data;
        logic [1:0]  next_enables;

        // Move words at this edge with the strobes as they stood before it
        moved_to_card = !rd_n && !rxf_n && !oe_n;
        moved_to_host = !wr_n && !txe_n;
        if (!rd_n && !rxf_n && oe_n) begin
            errors++;
            if (errors <= 10) $display("bridge_chip: RD_N low with OE_N high at %0t", $time);
        end
        if (moved_to_card) begin
            void'(to_card.pop_front());
            words_to_card++;
        end
        if (moved_to_host) begin
            if (oe_n !== 1'b1 || $isunknown(data) || byte_enable !== 2'b11) begin
                errors++;
                if (errors <= 10) $display("bridge_chip: bad write cycle at %0t (OE_N %b, data %h, BE %b)", $time, oe_n, data, byte_enable);
            end
            to_host.push_back(data);
            words_to_host++;
        end

        // Stall each direction now and then
        if (read_stall > 0) read_stall--;
        else if ($urandom_range(99) < stall_percent) read_stall = $urandom_range(stall_longest, 1);
        if (write_stall > 0) write_stall--;
        else if ($urandom_range(99) < stall_percent) write_stall = $urandom_range(stall_longest, 1);

        next_rxf_n = to_card.size() == 0 || read_stall > 0;
        next_txe_n = write_stall > 0;
        next_drive = !oe_n;
        next_data = to_card.size() != 0 ? to_card[0] : 16'h0000;
        next_enables = head_enables();

        // Change the outputs a clock-to-output time after the edge
`ifdef TBTOP_FAST
        {pending_rxf_n, pending_txe_n, pending_drive, pending_data} <= {next_rxf_n, next_txe_n, next_drive, next_data};
        pending_enables <= next_enables;
`else
        rxf_n <= #(CLOCK_TO_OUTPUT_PS) next_rxf_n;
        txe_n <= #(CLOCK_TO_OUTPUT_PS) next_txe_n;
        drive <= #(CLOCK_TO_OUTPUT_PS) next_drive;
        drive_data <= #(CLOCK_TO_OUTPUT_PS) next_data;
        drive_enables <= #(CLOCK_TO_OUTPUT_PS) next_enables;
`endif
    end

`ifdef TBTOP_FAST
    // Change the outputs at the falling edge instead, 5 ns after the rising
    // edge. The card samples them at the next rising edge either way, and the
    // falling edge is a time step already.
    logic        pending_rxf_n = 1'b1, pending_txe_n = 1'b1, pending_drive = 1'b0;
    logic [15:0] pending_data = '0;
    logic [1:0]  pending_enables = 2'b11;
    always @(negedge clock) {rxf_n, txe_n, drive, drive_data, drive_enables} <=
        {pending_rxf_n, pending_txe_n, pending_drive, pending_data, pending_enables};
`endif

    function automatic void send(logic [15:0] word);
        to_card.push_back(word);
        words_queued++;
    endfunction

    // Queue a word with only some of its byte enables set, as the chip sends the last
    // word of a transfer with an odd number of bytes
    function automatic void send_partial(logic [15:0] word, logic [1:0] enables);
        partial_place.push_back(words_queued);
        partial_enables.push_back(enables);
        send(word);
    endfunction

endmodule
