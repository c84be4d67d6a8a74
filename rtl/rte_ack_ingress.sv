// ACK port dispatch

module rte_ack_ingress
  import rte_pkg::*;
#(
  parameter int NUM_SLICES = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  in_valid,
  output logic                  in_ready,
  input  ack_word_t             in_data,
  output logic [NUM_SLICES-1:0] slice_valid,
  input  logic [NUM_SLICES-1:0] slice_ready,
  output slice_ack_t            slice_op,
  output logic                  cfg_valid,
  input  logic                  cfg_ready,
  output config_word_t          cfg_word,
  output logic                  drop_pulse,
  output logic [9:0]            drop_connection
);

  localparam int HELD_BITS = ACK_BITS - 3;

  logic                  take;
  logic                  leave;
  logic                  present;
  logic [NUM_SLICES-1:0] target;
  logic [HELD_BITS-1:0]  held;
  logic                  unused_reserved;

  // Decode kind and slice
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      target[s] = (in_data.kind == KIND_ACK) && (in_data.connection[9:8] == 2'(s));
    end
  end

  assign present = |target;
  assign leave = |(slice_valid & slice_ready) || (cfg_valid && cfg_ready);
  assign in_ready = !(|slice_valid || cfg_valid) || leave;
  assign take = in_valid && in_ready;

  // Hold the destination
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_valid <= '0;
      cfg_valid   <= 1'b0;
      drop_pulse  <= 1'b0;
    end else begin
      if (take) begin
        slice_valid <= target;
        cfg_valid   <= (in_data.kind == KIND_CONFIG);
      end else begin
        slice_valid <= slice_valid & ~slice_ready;
        cfg_valid   <= cfg_valid && !cfg_ready;
      end
      drop_pulse <= take && (in_data.kind == KIND_ACK) && !present;
    end
  end

  // Keep the connection for the drop count
  always_ff @(posedge clk) begin
    if (take) begin
      drop_connection <= in_data.connection;
    end
  end

  // Store the word without its kind and reserved bits
  always_ff @(posedge clk) begin
    if (take) begin
      held <= in_data[HELD_BITS:1];
    end
  end

  // Present the word to both destinations
  assign slice_op = slice_ack_t'({held[HELD_BITS-1:10], held[7:0]});
  assign cfg_word = config_word_t'({2'b00, held, KIND_CONFIG});

  assign unused_reserved = ^in_data.reserved;

endmodule
