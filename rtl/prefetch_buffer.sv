// Row prefetch buffers

module prefetch_buffer #(
    parameter int LANES = 12,
    parameter int ADDRESS_WIDTH = 9
) (
    input  logic                          clk_memory,
    input  logic                          reset_memory,
    input  logic [LANES-1:0]              buffer_write,
    input  logic [107:0]                  buffer_data,
    output logic [LANES-1:0][9:0]         buffer_room,

    input  logic                          clk_decode,
    input  logic                          reset_decode,
    output logic [LANES-1:0]              row_valid,
    output logic [LANES-1:0][107:0]       row_data,
    input  logic [LANES-1:0]              row_pop
);

  localparam int DEPTH = 1 << ADDRESS_WIDTH;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_buffer
    logic [ADDRESS_WIDTH:0] write_level;
    logic                   write_ready;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [ADDRESS_WIDTH:0] read_level;
    /* verilator lint_on UNUSEDSIGNAL */

    async_fifo #(.WIDTH(108), .ADDRESS_WIDTH(ADDRESS_WIDTH), .REGISTER_POP_POINTER(1'b1)) fifo (
      .write_clk   (clk_memory),
      .write_reset (reset_memory),
      .write_valid (buffer_write[lane]),
      .write_ready (write_ready),
      .write_data  (buffer_data),
      .write_level (write_level),
      .read_clk    (clk_decode),
      .read_reset  (reset_decode),
      .read_valid  (row_valid[lane]),
      .read_data   (row_data[lane]),
      .read_pop    (row_pop[lane]),
      .read_level  (read_level)
    );

    // Report no room while the buffer is flushed
    assign buffer_room[lane] = write_ready ? 10'(DEPTH) - 10'(write_level) : 10'd0;
  end

endmodule
