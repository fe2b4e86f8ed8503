// SDRAM channel for the four-state run

`timescale 1ps / 1ps

module xcheck_memory #(
    parameter NAME = "sdram"
) (
    input  logic        clk,
    input  logic        cke,
    input  logic        cs_n,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [1:0]  ba,
    input  logic [12:0] addr,
    input  logic [3:0]  dqm,
    input  logic        card_drives,
    inout  wire  [31:0] dq
);

    localparam int READ_RETURN_PS = 6850;

    wire  [31:0] part_dq;
    logic [31:0] returned, known;

    sdram_channel #(.NAME(NAME), .STOP_ON_VIOLATION(1'b0)) channel (
        .clk, .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .addr, .dqm, .dq(part_dq)
    );

    // Split the bus at the card's own tristate register, as the top-level testbench does
    assign part_dq = card_drives ? dq : 'z;
    assign #(READ_RETURN_PS) returned = part_dq;

    // Return an unknown read bit as zero. A real part gives some value for a word that was
    // never written (the row index is fetched ahead of the last row), and an unknown from the
    // model would otherwise be counted against the card.
    int unknown_read_bits = 0;
    always_comb
        for (int i = 0; i < 32; i++) known[i] = returned[i] === 1'b1;
    always @(returned)
        if (!card_drives)
            for (int i = 0; i < 32; i++) if (returned[i] !== 1'b1 && returned[i] !== 1'b0 && returned[i] !== 1'bz)
                unknown_read_bits++;
    assign dq = card_drives ? 'z : known;

    // Count the commands that move data
    longint reads = 0, writes = 0;
    always @(posedge clk)
        if (cke && cs_n === 1'b0 && ras_n === 1'b1 && we_n !== 1'bx) begin
            if (cas_n === 1'b0 && we_n === 1'b1) reads++;
            if (cas_n === 1'b0 && we_n === 1'b0) writes++;
        end

    function automatic int violations();
        return channel.low.violation_total + channel.high.violation_total;
    endfunction

    function automatic int unwritten_reads();
        return channel.low.unwritten_reads + channel.high.unwritten_reads;
    endfunction

endmodule
