// Ring retirement

module rte_retire
  import rte_pkg::*;
(
  input  logic                        clk,
  input  logic                        enable,
  input  logic                        ack_later,
  input  seq_t                        old_ack,
  input  seq_t [RING_SLOTS-1:0]       slot_old_ack,
  input  seq_t [RING_SLOTS-1:0]       slot_received_ack,
  input  logic [RING_SLOTS*128-1:0]   records,
  input  logic [2:0]                  tail,
  input  logic [3:0]                  used,
  input  seq_t                        append_start,
  input  logic [23:0]                 append_length,
  output logic                        append_covered,
  output logic [2:0]                  next_tail,
  output logic [3:0]                  next_used,
  output logic [RING_SLOTS-1:0]       release_slots
);

  // Place start + length against an ACK, giving {behind, equal}
  // The sum stays in carry-save form, so only the sign needs a carry chain. The end equals
  // the ACK exactly when the sum and shifted carry bits of start + length + ~ack are
  // complements, because two words add to all ones only if they share no set bit.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] place_end(seq_t start, logic [23:0] length, seq_t ack);
    seq_t addend;
    seq_t inverse;
    seq_t sum_bits;
    seq_t carry_bits;
    seq_t difference;

    addend     = seq_t'(length);
    inverse    = ~ack;
    sum_bits   = start ^ addend ^ inverse;
    carry_bits = (start & addend) | (start & inverse) | (addend & inverse);
    difference = sum_bits + {carry_bits[30:0], 1'b1};
    return {difference[31], (sum_bits ^ {carry_bits[30:0], 1'b0}) == '1};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Find records in the window in merge 1
  // Each slot compares its end with its own copies of both cumulative ACKs, taken
  // with the records. The ACK order and the live slots join in merge 2, so that no
  // central result has to reach the slots in merge 1.

  logic [RING_SLOTS-1:0] window;
  logic [RING_SLOTS-1:0] live;
  logic [RING_SLOTS-1:0] last;

  for (genvar slot = 0; slot < RING_SLOTS; slot++) begin : g_slot
    /* verilator lint_off UNUSEDSIGNAL */
    record_t    record;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0] past_old;
    logic [1:0] past_new;
    logic [2:0] position;

    assign record = records[slot*128 +: 128];

    // Compare the end with both cumulative ACKs
    assign past_old = place_end(record.start, record.length, slot_old_ack[slot]);
    assign past_new = place_end(record.start, record.length, slot_received_ack[slot]);

    // Keep only slots from tail to head
    assign position   = 3'(slot) - tail;
    assign live[slot] = {1'b0, position} < used;

    assign window[slot] = !past_old[1] && !past_old[0] && (past_new[1] || past_new[0]);
    assign last[slot]   = record.last;
  end

  // Test an appended record against the old cumulative ACK
  logic [1:0] append_place;

  assign append_place   = place_end(append_start, append_length, old_ack);
  assign append_covered = append_place[1] || append_place[0];

  // Merge register

  logic [RING_SLOTS-1:0] mid_window;
  logic [RING_SLOTS-1:0] mid_live;
  logic                  mid_moved;
  logic [RING_SLOTS-1:0] mid_last;
  logic [2:0]            mid_tail;
  logic [3:0]            mid_used;

  always_ff @(posedge clk) begin
    mid_window <= window;
    mid_live   <= live;
    mid_moved  <= enable && ack_later;
    mid_last   <= last;
    mid_tail   <= tail;
    mid_used   <= used;
  end

  // Free the covered run at the tail in merge 2

  logic [RING_SLOTS-1:0] covered;

  assign covered = mid_window & mid_live & {RING_SLOTS{mid_moved}};

  logic [RING_SLOTS-1:0] ordered;
  logic [RING_SLOTS-1:0] run;
  logic [3:0]            freed;

  for (genvar step = 0; step < RING_SLOTS; step++) begin : g_order
    logic [2:0] slot;

    assign slot          = mid_tail + 3'(step);
    assign ordered[step] = covered[slot];
  end

  assign run[0] = ordered[0];

  for (genvar step = 1; step < RING_SLOTS; step++) begin : g_run
    assign run[step] = run[step-1] && ordered[step];
  end

  // Count the run, which is a thermometer code
  always_comb begin
    freed = '0;
    for (int step = 0; step < RING_SLOTS; step++) begin
      if (run[step]) begin
        freed = 4'(step + 1);
      end
    end
  end

  assign next_tail     = mid_tail + freed[2:0];
  assign next_used     = mid_used - freed;
  assign release_slots = covered & mid_last;

endmodule
