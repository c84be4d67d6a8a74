// Flip-flop FIFO

module rte_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   push_valid,
  output logic                   push_ready,
  input  logic [WIDTH-1:0]       push_data,
  output logic                   pop_valid,
  input  logic                   pop_ready,
  output logic [WIDTH-1:0]       pop_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH+1);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic                    push;
  logic                    pop;

  assign push = push_valid && push_ready;
  assign pop = pop_valid && pop_ready;
  assign push_ready = (count != COUNT_BITS'(DEPTH));
  assign pop_valid = (count != '0);

  // Read and write through index compares, so that no pointer value can pass the
  // last entry when DEPTH is not a power of two
  always_comb begin
    pop_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_pointer == POINTER_BITS'(index)) begin
        pop_data = entry[index];
      end
    end
  end

  // Advance pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Store entries
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push && (write_pointer == POINTER_BITS'(index))) begin
        entry[index] <= push_data;
      end
    end
  end

endmodule
