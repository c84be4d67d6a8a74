// Append port register and dispatch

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
  input  logic                  mark,
  input  logic [9:0]            mark_connection,
  output logic [NUM_SLICES-1:0] slice_valid,
  input  logic [NUM_SLICES-1:0] slice_ready,
  output slice_append_t         slice_op,
  output logic                  drop_pulse,
  output logic [9:0]            drop_connection
);

  logic         held_valid;
  append_word_t held;
  logic         stale;
  logic [3:0]   room;
  logic         leave;
  logic         unused_reserved;

  // Find room in the held word's slice queue. A connection that is not
  // present has no queue, so its word leaves at once and is counted.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      room[s] = 1'b1;
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      room[s] = slice_ready[s];
    end
  end

  // Take a word only when the held one leaves. The ready starts from registers
  // alone, the held slice field and the slices' own queue readys, so no pin
  // reaches it and a word for a full queue holds up no word for another slice.
  assign leave    = held_valid && room[held.connection[9:8]];
  assign in_ready = !held_valid || room[held.connection[9:8]];

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      if (in_ready) begin
        held_valid <= in_valid;
      end
      drop_pulse <= leave && (32'(held.connection[9:8]) >= NUM_SLICES);
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      held <= in_data;
    end
    drop_connection <= held.connection;
  end

  // Mark the held word stale, starting each word from the pins unmarked
  always_ff @(posedge clk) begin
    if (in_ready) begin
      stale <= 1'b0;
    end else begin
      stale <= stale || (mark && (held.connection == mark_connection));
    end
  end

  // Offer the word to its slice and mark the record valid
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      slice_valid[s] = held_valid && (held.connection[9:8] == 2'(s));
    end
    slice_op = '{stale: stale, record: held.record, index: held.connection[7:0]};
    slice_op.record.valid = 1'b1;
  end

  assign unused_reserved = ^held.reserved;

endmodule
