// Append port register and dispatch

module rte_append_ingress
  import rte_pkg::*;
#(
  parameter int NUM_SLICES = 4
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  in_valid,
  output logic                                  in_ready,
  input  append_word_t                          in_data,
  input  logic                                  mark,
  input  logic [9:0]                            mark_connection,
  input  logic [NUM_SLICES-1:0]                 config_taken,
  input  logic [NUM_SLICES-1:0][ORDER_BITS-1:0] config_issued,
  output logic [NUM_SLICES-1:0]                 slice_valid,
  input  logic [NUM_SLICES-1:0]                 slice_ready,
  output slice_append_t                         slice_op,
  output logic [NUM_SLICES-1:0][ORDER_BITS-1:0] slice_order,
  output logic [NUM_SLICES-1:0]                 slice_ordered,
  output logic                                  drop_pulse,
  output logic [9:0]                            drop_connection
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

  // Take a word while the register is empty or its word leaves. The ready
  // starts from registers alone (the held slice field and the slices' queue
  // readys), so no pin reaches it, and only a word for a full queue waits here.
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

  // Count the opens and closes of each slice taken at the ACK port. A count
  // arrives the cycle after its word is taken, so the next value is the count
  // of those taken before a word that the pins offer now.
  logic [NUM_SLICES-1:0][ORDER_BITS-1:0] config_count;
  logic [NUM_SLICES-1:0][ORDER_BITS-1:0] config_count_next;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      config_count_next[s] = config_count[s] + ORDER_BITS'(config_taken[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      config_count <= '0;
    end else begin
      config_count <= config_count_next;
    end
  end

  // Keep the count of every slice with the word, because its slice comes from
  // the pins, and note when each slice has issued them while the word waits.
  // Each slice reads its own pair, so no slice decode lies in front of them.
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (in_ready) begin
        slice_order[s]   <= config_count_next[s];
        slice_ordered[s] <= order_reached(config_issued[s], config_count_next[s]);
      end else begin
        slice_ordered[s] <= slice_ordered[s] || order_reached(config_issued[s], slice_order[s]);
      end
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
