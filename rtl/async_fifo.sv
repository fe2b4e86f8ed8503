// Dual-clock FIFO

module async_fifo #(
    parameter int WIDTH = 18,
    parameter int ADDRESS_WIDTH = 10,
    parameter bit REGISTER_POP_POINTER = 1'b0,
    parameter bit EXTERNAL_FLUSH = 1'b0
) (
    input  logic                     write_clk,
    input  logic                     write_reset,
    input  logic                     write_valid,
    output logic                     write_ready,
    input  logic [WIDTH-1:0]         write_data,
    output logic [ADDRESS_WIDTH:0]   write_level,

    input  logic                     read_clk,
    input  logic                     read_reset,
    output logic                     read_valid,
    output logic [WIDTH-1:0]         read_data,
    input  logic                     read_pop,
    output logic [ADDRESS_WIDTH:0]   read_level
);

  localparam int DEPTH = 1 << ADDRESS_WIDTH;

  // Flush both sides when either is reset. Each side's flush is asserted at
  // once by either reset and released on its own clock.
  logic write_flush;
  logic read_flush;

  // Take each side's flush as given when the caller synchronizes both resets
  // on each side itself. The OR of the two resets below would otherwise carry
  // the far domain's reset through a LUT into this side's flush registers.
  if (EXTERNAL_FLUSH) begin : external_flush
    assign write_flush = write_reset;
    assign read_flush = read_reset;
  end else begin : local_flush
    logic       either_reset;
    logic [1:0] write_flush_sync;
    logic [1:0] read_flush_sync;

    assign either_reset = write_reset | read_reset;

    // Keep each FIFO's own flush registers. FIFOs on the same clocks and resets
    // would otherwise share one pair, routed to all of them across the die.
    (* keep *)
    always_ff @(posedge write_clk or posedge either_reset) begin
      if (either_reset)
        write_flush_sync <= 2'b11;
      else
        write_flush_sync <= {write_flush_sync[0], 1'b0};
    end

    (* keep *)
    always_ff @(posedge read_clk or posedge either_reset) begin
      if (either_reset)
        read_flush_sync <= 2'b11;
      else
        read_flush_sync <= {read_flush_sync[0], 1'b0};
    end

    assign write_flush = write_flush_sync[1];
    assign read_flush = read_flush_sync[1];
  end

  function automatic logic [ADDRESS_WIDTH:0] to_gray(logic [ADDRESS_WIDTH:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDRESS_WIDTH:0] from_gray(logic [ADDRESS_WIDTH:0] value);
    logic [ADDRESS_WIDTH:0] result;
    result[ADDRESS_WIDTH] = value[ADDRESS_WIDTH];
    for (int i = ADDRESS_WIDTH - 1; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  // Pointers in both domains
  logic [ADDRESS_WIDTH:0] read_pointer;
  logic [ADDRESS_WIDTH:0] read_gray;
  logic [ADDRESS_WIDTH:0] pop_pointer;
  logic [ADDRESS_WIDTH:0] pop_gray;
  logic [ADDRESS_WIDTH:0] write_gray_meta;
  logic [ADDRESS_WIDTH:0] write_gray_sync;
  logic                   fetch;
  logic                   move;
  logic                   taken;
  logic [ADDRESS_WIDTH:0] write_pointer;
  logic [ADDRESS_WIDTH:0] write_gray;
  logic [ADDRESS_WIDTH:0] pop_gray_meta;
  logic [ADDRESS_WIDTH:0] pop_gray_sync;
  logic [ADDRESS_WIDTH:0] pop_pointer_seen;
  logic                   write_push;
  logic [ADDRESS_WIDTH:0] write_pointer_next;
  logic [ADDRESS_WIDTH:0] write_level_next;
  logic [ADDRESS_WIDTH:0] read_pointer_next;
  logic [ADDRESS_WIDTH:0] pop_pointer_next;

  // Write side. The level counts a word until it is popped, so the words
  // held in the two read registers are never overwritten.
  assign write_push = write_valid && write_ready;
  assign write_pointer_next = write_pointer + (ADDRESS_WIDTH + 1)'(write_push);
  assign write_level_next = write_pointer_next - pop_pointer_seen;

  // Judge fullness from the level before this push, so the writer's valid
  // only selects between two compares and does not ripple through the adders
  logic [ADDRESS_WIDTH:0] write_level_held;
  logic                   write_room_after_push;
  logic                   write_room_without_push;

  assign write_level_held = write_pointer - pop_pointer_seen;
  assign write_room_after_push = write_level_held != (ADDRESS_WIDTH + 1)'(DEPTH - 1);
  assign write_room_without_push = write_level_held != (ADDRESS_WIDTH + 1)'(DEPTH);

  always_ff @(posedge write_clk) begin
    if (write_push)
      memory[write_pointer[ADDRESS_WIDTH-1:0]] <= write_data;
  end

  always_ff @(posedge write_clk or posedge write_flush) begin
    if (write_flush) begin
      write_pointer <= '0;
      write_gray <= '0;
      pop_gray_meta <= '0;
      pop_gray_sync <= '0;
      write_ready <= 1'b0;
      write_level <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
      pop_gray_meta <= pop_gray;
      pop_gray_sync <= pop_gray_meta;
      write_level <= write_level_next;
      write_ready <= write_push ? write_room_after_push : write_room_without_push;
    end
  end

  // Convert the synchronized pop pointer in a register of its own where the
  // write side must be fast. The level then sees each pop one write clock
  // later, which only delays room and never overstates it.
  if (REGISTER_POP_POINTER) begin : registered_pop_pointer
    always_ff @(posedge write_clk or posedge write_flush) begin
      if (write_flush)
        pop_pointer_seen <= '0;
      else
        pop_pointer_seen <= from_gray(pop_gray_sync);
    end
  end else begin : direct_pop_pointer
    assign pop_pointer_seen = from_gray(pop_gray_sync);
  end

  // Read side. The RAM output (ram_data) is copied into a register before
  // the consumer sees it, so no path runs from the block RAM output through
  // the consumer's pop back to the read pointer.
  logic             ram_valid;
  logic [WIDTH-1:0] ram_data;

  assign taken = read_valid && read_pop;
  assign move = ram_valid && (!read_valid || read_pop);
  assign fetch = (!ram_valid || move) && read_gray != write_gray_sync && !read_flush;
  assign read_pointer_next = read_pointer + (ADDRESS_WIDTH + 1)'(fetch);
  assign pop_pointer_next = pop_pointer + (ADDRESS_WIDTH + 1)'(taken);

  always_ff @(posedge read_clk) begin
    if (fetch)
      ram_data <= memory[read_pointer[ADDRESS_WIDTH-1:0]];
    if (move)
      read_data <= ram_data;
  end

  always_ff @(posedge read_clk or posedge read_flush) begin
    if (read_flush) begin
      read_pointer <= '0;
      read_gray <= '0;
      pop_pointer <= '0;
      pop_gray <= '0;
      write_gray_meta <= '0;
      write_gray_sync <= '0;
      ram_valid <= 1'b0;
      read_valid <= 1'b0;
      read_level <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
      pop_pointer <= pop_pointer_next;
      pop_gray <= to_gray(pop_pointer_next);
      write_gray_meta <= write_gray;
      write_gray_sync <= write_gray_meta;

      if (fetch)
        ram_valid <= 1'b1;
      else if (move)
        ram_valid <= 1'b0;

      if (move)
        read_valid <= 1'b1;
      else if (read_pop)
        read_valid <= 1'b0;

      read_level <= from_gray(write_gray_sync) - pop_pointer_next;
    end
  end

endmodule
