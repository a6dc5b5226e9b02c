// Synchronous FIFO with first-word fall-through and registered flags.
// The oldest word sits in its own head register (pop_data), which is loaded
// either from the push port, when the FIFO behind it is empty, or from a ring
// of DEPTH - 1 words. The flags are computed from the next count, so every
// output comes straight from a flop.
module pqr_fifo #(
  parameter int WIDTH       = 16,
  parameter int DEPTH       = 4,
  parameter int ALMOST_FULL = 2,
  parameter int FLAG_BITS   = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty,
  output logic             full,
  output logic             almost_full
);

  localparam int RING_DEPTH  = DEPTH - 1;
  localparam int RING_WIDTH  = (RING_DEPTH > 1) ? $clog2(RING_DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]       ring [RING_DEPTH];
  logic [RING_WIDTH-1:0]  read_pointer;
  logic [RING_WIDTH-1:0]  write_pointer;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] next_count;
  logic                   ring_empty;
  logic                   push_to_head;
  logic                   push_to_ring;
  logic                   head_from_ring;

  // Steering
  assign ring_empty     = (count <= COUNT_WIDTH'(1));
  assign push_to_head   = push && (empty || (pop && ring_empty));
  assign push_to_ring   = push && !push_to_head;
  assign head_from_ring = pop && !ring_empty;

  // Head register
  // Only the top FLAG_BITS (tuser, tlast) are reset, so that a port's sideband
  // is never unknown while tvalid is low. The data bits keep their value
  // through a reset, which leaves no clear path from the reset tree to a data
  // output port.
  logic [WIDTH-1:0] head_next;
  logic             head_load;

  assign head_load = push_to_head || head_from_ring;
  assign head_next = push_to_head ? push_data : ring[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pop_data[WIDTH-1 -: FLAG_BITS] <= '0;
    else if (head_load) pop_data[WIDTH-1 -: FLAG_BITS] <= head_next[WIDTH-1 -: FLAG_BITS];
  end

  always_ff @(posedge clk) begin
    if (head_load) pop_data[WIDTH-FLAG_BITS-1:0] <= head_next[WIDTH-FLAG_BITS-1:0];
  end

  // Ring
  always_ff @(posedge clk) begin
    if (push_to_ring) ring[write_pointer] <= push_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
    end else begin
      if (head_from_ring)
        read_pointer <= (read_pointer == RING_WIDTH'(RING_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      if (push_to_ring)
        write_pointer <= (write_pointer == RING_WIDTH'(RING_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
    end
  end

  // Count and flags
  always_comb begin
    next_count = count;
    if (push && !pop) next_count = count + 1'b1;
    if (pop && !push) next_count = count - 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count       <= '0;
      empty       <= 1'b1;
      full        <= 1'b0;
      almost_full <= 1'b0;
    end else begin
      count       <= next_count;
      empty       <= (next_count == '0);
      full        <= (next_count == COUNT_WIDTH'(DEPTH));
      almost_full <= (next_count >= COUNT_WIDTH'(ALMOST_FULL));
    end
  end

endmodule
