// Append port dispatch

module rte_append_ingress
  import rte_pkg::*;
#(
  parameter int NUM_SLICES = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  in_valid,
  output logic                  in_ready,
  input  append_word_t          in_data,
  input  logic                  in_stale,
  input  logic                  mark,
  input  logic [9:0]            mark_connection,
  output logic [NUM_SLICES-1:0] slice_valid,
  input  logic [NUM_SLICES-1:0] slice_ready,
  output slice_append_t         slice_op,
  output logic                  drop_pulse,
  output logic [9:0]            drop_connection
);

  logic                  take;
  logic                  leave;
  logic [NUM_SLICES-1:0] target;
  record_t               record;
  logic [7:0]            index;
  logic                  stale;
  logic                  unused_reserved;

  // Decode the slice
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      target[s] = (in_data.connection[9:8] == 2'(s));
    end
  end

  assign leave = |(slice_valid & slice_ready);
  assign in_ready = !(|slice_valid) || leave;
  assign take = in_valid && in_ready;

  // Hold the destination
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_valid <= '0;
      drop_pulse  <= 1'b0;
    end else begin
      if (take) begin
        slice_valid <= target;
      end else begin
        slice_valid <= slice_valid & ~slice_ready;
      end
      drop_pulse <= take && !(|target);
    end
  end

  // Store the record and its index
  always_ff @(posedge clk) begin
    if (take) begin
      record          <= in_data.record;
      index           <= in_data.connection[7:0];
      drop_connection <= in_data.connection;
    end
  end

  // Mark the held append, or the one taken in the same cycle, stale
  always_ff @(posedge clk) begin
    if (take) begin
      stale <= in_stale || (mark && (in_data.connection == mark_connection));
    end else begin
      stale <= stale || (mark && (drop_connection == mark_connection));
    end
  end

  // Mark the record valid
  always_comb begin
    slice_op = '{stale: stale, record: record, index: index};
    slice_op.record.valid = 1'b1;
  end

  assign unused_reserved = ^in_data.reserved;

endmodule
