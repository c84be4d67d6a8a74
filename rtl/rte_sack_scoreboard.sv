// SACK scoreboard merge

module rte_sack_scoreboard
  import rte_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 capture_load,
  input  logic                 m1_valid,
  input  logic [1:0]           m1_kind,
  input  logic [7:0]           m1_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  slice_ack_t           m1_ack,
  /* verilator lint_on UNUSEDSIGNAL */
  input  record_t              m1_record,
  input  logic                 m1_stale,
  input  seq_t                 m1_initial,
  input  logic [7:0]           m1_tag,
  input  logic                 m1_forward,
  input  logic                 m1_forwarded,
  input  logic [RING_SLOTS+STAMP_BITS-1:0] holdoff_forward,
  input  state_word_t          m1_state_read,
  input  logic [255:0]         m1_sack_read,
  input  logic [255:0]         m1_sack_copy,
  input  logic [8*128-1:0]     m1_records,
  input  seq_t [7:0]           m1_slot_old_ack,
  input  seq_t [7:0]           m1_slot_received_ack,
  output logic                 m2_valid,
  output logic [1:0]           m2_kind,
  output logic [7:0]           m2_index,
  output logic [7:0]           m2_tag,
  output state_word_t          m2_state,
  output logic [255:0]         m2_sack,
  output logic                 m2_write_state,
  output logic                 m2_write_sack,
  output logic                 m2_write_record,
  output logic [2:0]           m2_slot,
  output record_t              m2_record,
  output logic                 m2_append_wait,
  output logic [3:0]           m2_hole_found,
  output seq_t [3:0]           m2_hole_start,
  output logic [7:0]           m2_release,
  output logic                 m2_append_release,
  output logic                 m2_respond,
  output logic [COUNTERS-1:0]  m2_event,
  output logic [2:0]           m2_invalid_count,
  output state_word_t          m2_next_state,
  output logic [255:0]         m2_next_sack
);

  // Intervals 0 to 3 are the stored blocks, 4 to 7 the received ones
  localparam int INTERVALS = 2 * SACK_BLOCKS;
  localparam int STORED_PAIRS = SACK_BLOCKS * (SACK_BLOCKS - 1) / 2;
  localparam int PAIRS = INTERVALS * (INTERVALS - 1) / 2 - STORED_PAIRS;
  localparam int RECEIVED_PAIRS = STORED_PAIRS;
  localparam int RECEIVED_REACHES = SACK_BLOCKS * (SACK_BLOCKS - 1);

  localparam int STATE_BITS = $bits(state_word_t);

  /* verilator lint_off UNUSEDSIGNAL */

  // a is later than b
  function automatic logic is_later(seq_t a, seq_t b);
    seq_t difference;
    difference = a - b;
    return (a != b) && !difference[31];
  endfunction

  // a is at or before b, both later than the new cumulative ACK
  function automatic logic not_after(seq_t a, seq_t b);
    seq_t difference;
    difference = b - a;
    return !difference[31];
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // Bit of a pair (lower, upper) whose upper interval is received
  function automatic int pair_index(int lower, int upper);
    return upper * (upper - 1) / 2 - STORED_PAIRS + lower;
  endfunction

  // Bit of a pair of received blocks, lower below upper
  function automatic int received_pair(int lower, int upper);
    return upper * (upper - 1) / 2 + lower;
  endfunction

  // Bit of received block m's left edge against received block k's right edge
  function automatic int received_reach(int m, int k);
    return m * (SACK_BLOCKS - 1) + ((k < m) ? k : k - 1);
  endfunction

  typedef logic [INTERVALS-1:0][INTERVALS-1:0] matrix_t;

  // Fill a pair relation in both directions, stored pairs from their sorted order
  function automatic matrix_t expand(logic [PAIRS-1:0] pair_bits, logic stored_upper);
    matrix_t relation;

    relation = '0;
    for (int m = 0; m < INTERVALS; m++) begin
      for (int k = 0; k < INTERVALS; k++) begin
        if (m < SACK_BLOCKS && k < SACK_BLOCKS) begin
          relation[m][k] = (m < k) ? stored_upper : ((m > k) && !stored_upper);
        end else if (m < k) begin
          relation[m][k] = pair_bits[pair_index(m, k)];
        end else if (m > k) begin
          relation[m][k] = !pair_bits[pair_index(k, m)];
        end
      end
    end
    return relation;
  endfunction

  // ---------------------------------------------------------------------------
  // Capture cycle: received fields

  // Compare the received fields among themselves while the memories are read
  logic [SACK_BLOCKS-1:0]      present_next;
  logic [SACK_BLOCKS-1:0]      left_new_next;
  logic [SACK_BLOCKS-1:0]      right_new_next;
  logic [RECEIVED_PAIRS-1:0]   left_order_next;
  logic [RECEIVED_PAIRS-1:0]   right_order_next;
  logic [RECEIVED_REACHES-1:0] reaches_next;
  logic [2:0]                  invalid_next;

  always_comb begin
    invalid_next = {2'b00, m1_ack.block_count > 3'(SACK_BLOCKS)};
    for (int block = 0; block < SACK_BLOCKS; block++) begin
      logic listed;
      logic valid;

      listed                = m1_ack.block_count > 3'(block);
      valid                 = is_later(m1_ack.block[block].right, m1_ack.block[block].left);
      present_next[block]   = listed && valid;
      invalid_next          = invalid_next + {2'b00, listed && !valid};
      left_new_next[block]  = !is_later(m1_ack.block[block].left, m1_ack.cumulative_ack);
      right_new_next[block] = !is_later(m1_ack.block[block].right, m1_ack.cumulative_ack);
    end
    for (int upper = 1; upper < SACK_BLOCKS; upper++) begin
      for (int lower = 0; lower < upper; lower++) begin
        left_order_next[received_pair(lower, upper)]  = not_after(m1_ack.block[lower].left,
                                                                  m1_ack.block[upper].left);
        right_order_next[received_pair(lower, upper)] = not_after(m1_ack.block[upper].right,
                                                                  m1_ack.block[lower].right);
      end
    end
    for (int m = 0; m < SACK_BLOCKS; m++) begin
      for (int k = 0; k < SACK_BLOCKS; k++) begin
        if (m != k) begin
          reaches_next[received_reach(m, k)] = not_after(m1_ack.block[m].left, m1_ack.block[k].right);
        end
      end
    end
  end

  // Copy the received fields beside the compares of merge 1. The issue register
  // of the scheduler would otherwise drive every compare across the channel.
  seq_t                          ack_cumulative;
  sack_block_t [1:0]             ack_low_block;
  sack_block_t [1:0]             ack_high_block;
  sack_block_t [SACK_BLOCKS-1:0] ack_block;
  logic [SACK_BLOCKS-1:0]        ack_present;
  logic [SACK_BLOCKS-1:0]        ack_left_new;
  logic [SACK_BLOCKS-1:0]        ack_right_new;
  logic [RECEIVED_PAIRS-1:0]     ack_left_order;
  logic [RECEIVED_PAIRS-1:0]     ack_right_order;
  logic [RECEIVED_REACHES-1:0]   ack_reaches;
  logic [2:0]                    ack_invalid_count;
  logic                          ack_low_clk;
  logic                          ack_high_clk;

  rte_clock_gate u_ack_low_gate (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (ack_low_clk)
  );

  rte_clock_gate u_ack_high_gate (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (ack_high_clk)
  );

  always_ff @(posedge ack_low_clk) begin
    ack_cumulative    <= m1_ack.cumulative_ack;
    ack_low_block     <= m1_ack.block[1:0];
    ack_present       <= present_next;
    ack_left_new      <= left_new_next;
    ack_right_new     <= right_new_next;
    ack_invalid_count <= invalid_next;
  end

  always_ff @(posedge ack_high_clk) begin
    ack_high_block  <= m1_ack.block[3:2];
    ack_left_order  <= left_order_next;
    ack_right_order <= right_order_next;
    ack_reaches     <= reaches_next;
  end

  assign ack_block = {ack_high_block, ack_low_block};

  // ---------------------------------------------------------------------------
  // Merge 1

  // Select forwarded or read state
  state_word_t                   state;
  sack_block_t [SACK_BLOCKS-1:0] stored;
  sack_block_t [SACK_BLOCKS-1:0] stored_copy;

  assign state  = m1_forward ? m2_state : m1_state_read;
  assign stored = m1_forward ? m2_sack : m1_sack_read;
  assign stored_copy = m1_forward ? m2_sack : m1_sack_copy;

  // Decode the operation
  logic is_ack;
  logic is_append;
  logic is_open;
  logic is_close;
  logic ack_update;

  assign is_ack     = m1_valid && (m1_kind == OPERATION_ACK);
  assign is_append  = m1_valid && (m1_kind == OPERATION_APPEND);
  assign is_open    = m1_valid && (m1_kind == OPERATION_OPEN);
  assign is_close   = m1_valid && (m1_kind == OPERATION_CLOSE);
  assign ack_update = is_ack && state.open;

  // Place the edges that depend on the selected state against both ACKs
  // Both the forwarded and the read state are placed, so that only one-bit results wait
  // for the forwarding select, whose fanout tree is slow.
  typedef struct packed {
    logic                   ack_later;
    logic [SACK_BLOCKS-1:0] stored_left;
    logic [SACK_BLOCKS-1:0] stored_right;
    logic [SACK_BLOCKS-1:0] received_left;
    logic [SACK_BLOCKS-1:0] received_right;
  } placement_t;

  function automatic placement_t place(seq_t source_ack,
                                       sack_block_t [SACK_BLOCKS-1:0] source_blocks,
                                       seq_t ack,
                                       sack_block_t [SACK_BLOCKS-1:0] ack_blocks);
    placement_t result;

    result.ack_later = is_later(ack, source_ack);
    for (int block = 0; block < SACK_BLOCKS; block++) begin
      result.stored_left[block]    = !is_later(source_blocks[block].left, ack);
      result.stored_right[block]   = !is_later(source_blocks[block].right, ack);
      result.received_left[block]  = !is_later(ack_blocks[block].left, source_ack);
      result.received_right[block] = !is_later(ack_blocks[block].right, source_ack);
    end
    return result;
  endfunction

  placement_t forwarded_placement;
  placement_t read_placement;
  placement_t placement;

  assign forwarded_placement = place(m2_state.cumulative_ack, m2_sack, ack_cumulative, ack_block);
  assign read_placement      = place(m1_state_read.cumulative_ack, m1_sack_read,
                                     ack_cumulative, ack_block);
  assign placement           = m1_forward ? forwarded_placement : read_placement;

  // Choose the new cumulative ACK
  seq_t old_ack;
  seq_t received_ack;
  seq_t new_ack;
  logic ack_later;

  assign old_ack      = state.cumulative_ack;
  assign received_ack = ack_cumulative;
  assign ack_later    = placement.ack_later;
  assign new_ack      = ack_later ? received_ack : old_ack;

  // Gather the intervals
  seq_t [INTERVALS-1:0]   left_edge;
  seq_t [INTERVALS-1:0]   right_edge;
  logic [INTERVALS-1:0]   present;

  for (genvar block = 0; block < SACK_BLOCKS; block++) begin : g_stored
    assign left_edge[block]  = stored[block].left;
    assign right_edge[block] = stored[block].right;
    assign present[block]    = state.block_count > 3'(block);
  end

  for (genvar block = 0; block < SACK_BLOCKS; block++) begin : g_received
    localparam int K = SACK_BLOCKS + block;

    assign left_edge[K]  = ack_block[block].left;
    assign right_edge[K] = ack_block[block].right;
    assign present[K]    = ack_present[block];
  end

  // Compare the edges, apart from the order of the two ACKs
  logic                   first_on_ack;
  logic [PAIRS-1:0]       left_order;
  logic [PAIRS-1:0]       after_pair;
  matrix_t                edge_reaches;
  matrix_t                right_after;

  assign first_on_ack = left_edge[0] == old_ack;

  // Compare stored edges with received blocks 2 and 3 through the second copy of
  // the stored blocks, so that each copy drives half of the pair compares
  seq_t [1:0][SACK_BLOCKS-1:0] pair_left;
  seq_t [1:0][SACK_BLOCKS-1:0] pair_right;

  for (genvar block = 0; block < SACK_BLOCKS; block++) begin : g_pair_edge
    assign pair_left[0][block]  = stored[block].left;
    assign pair_right[0][block] = stored[block].right;
    assign pair_left[1][block]  = stored_copy[block].left;
    assign pair_right[1][block] = stored_copy[block].right;
  end

  // Received pairs were compared in the capture cycle
  for (genvar upper = SACK_BLOCKS; upper < INTERVALS; upper++) begin : g_upper
    for (genvar lower = 0; lower < upper; lower++) begin : g_lower
      localparam int P = pair_index(lower, upper);

      if (lower < SACK_BLOCKS) begin : g_mixed
        localparam int C = (upper >= SACK_BLOCKS + 2) ? 1 : 0;

        assign left_order[P] = not_after(pair_left[C][lower], left_edge[upper]);
        assign after_pair[P] = not_after(right_edge[upper], pair_right[C][lower]);
      end else begin : g_received
        localparam int R = received_pair(lower - SACK_BLOCKS, upper - SACK_BLOCKS);

        assign left_order[P] = ack_left_order[R];
        assign after_pair[P] = ack_right_order[R];
      end
    end
  end

  for (genvar m = 0; m < INTERVALS; m++) begin : g_edge_row
    for (genvar k = 0; k < INTERVALS; k++) begin : g_edge_column
      if ((m < SACK_BLOCKS && k < SACK_BLOCKS) || m == k) begin : g_fixed
        assign edge_reaches[m][k] = 1'b1;
      end else if (m >= SACK_BLOCKS && k >= SACK_BLOCKS) begin : g_received
        assign edge_reaches[m][k] = ack_reaches[received_reach(m - SACK_BLOCKS, k - SACK_BLOCKS)];
      end else if (m < SACK_BLOCKS) begin : g_stored_left
        localparam int C = (k >= SACK_BLOCKS + 2) ? 1 : 0;

        assign edge_reaches[m][k] = not_after(pair_left[C][m], right_edge[k]);
      end else begin : g_stored_right
        localparam int C = (m >= SACK_BLOCKS + 2) ? 1 : 0;

        assign edge_reaches[m][k] = not_after(left_edge[m], pair_right[C][k]);
      end
    end
  end

  assign right_after = expand(after_pair, 1'b0);

  // Finish merge 1 for both orders of the two ACKs and select at the merge
  // register, because the order of the ACKs is the slowest compare and
  // everything below depends on it
  typedef struct packed {
    logic [INTERVALS-1:0]   low_left;
    logic [INTERVALS-1:0]   union_start;
    logic [INTERVALS-1:0]   union_end;
    logic [PAIRS-1:0]       first_pair;
  } order_t;

  order_t [1:0] order;

  for (genvar later = 0; later < 2; later++) begin : g_order
    logic [INTERVALS-1:0]   low_left;
    logic [INTERVALS-1:0]   low_right;
    logic [INTERVALS-1:0]   interval;
    logic [PAIRS-1:0]       first_pair;
    matrix_t                left_first;
    matrix_t                reaches;
    logic [SACK_BLOCKS-1:0] left_by_stored;
    logic [SACK_BLOCKS-1:0] right_by_stored;
    logic [INTERVALS-1:0]   left_by_received;
    logic [INTERVALS-1:0]   right_by_received;
    logic [INTERVALS-1:0]   union_start;
    logic [INTERVALS-1:0]   union_end;

    // Place the edges against the new cumulative ACK. Stored edges lie after
    // the old cumulative ACK, except a block 0 that starts on it.
    for (genvar block = 0; block < SACK_BLOCKS; block++) begin : g_place
      if (later == 1) begin : g_later
        assign low_left[block]               = placement.stored_left[block];
        assign low_right[block]              = placement.stored_right[block];
        assign low_left[SACK_BLOCKS+block]   = ack_left_new[block];
        assign low_right[SACK_BLOCKS+block]  = ack_right_new[block];
      end else begin : g_earlier
        assign low_left[block]               = (block == 0) && first_on_ack;
        assign low_right[block]              = 1'b0;
        assign low_left[SACK_BLOCKS+block]   = placement.received_left[block];
        assign low_right[SACK_BLOCKS+block]  = placement.received_right[block];
      end
    end

    // Drop the intervals that clipping leaves empty
    assign interval = {INTERVALS{ack_update}} & present & ~low_right;

    // Order the clipped left edges of every pair with a received interval
    for (genvar upper = SACK_BLOCKS; upper < INTERVALS; upper++) begin : g_upper
      for (genvar lower = 0; lower < upper; lower++) begin : g_lower
        localparam int P = pair_index(lower, upper);

        assign first_pair[P] = low_left[lower] || (!low_left[upper] && left_order[P]);
      end
    end

    // Expand to full order matrices
    // Bit [m][k] of left_first is set when the left edge of m comes before that of k, and of
    // right_after when the right edge of m comes after that of k, equal edges going to the
    // lower index. Bit [m][k] of reaches is set when the left edge of m is at or before the
    // right edge of k.
    assign left_first = expand(first_pair, 1'b1);

    for (genvar m = 0; m < INTERVALS; m++) begin : g_row
      for (genvar k = 0; k < INTERVALS; k++) begin : g_column
        if (m < SACK_BLOCKS && k < SACK_BLOCKS) begin : g_stored_pair
          assign reaches[m][k] = (m <= k);
        end else if (m == k) begin : g_same
          assign reaches[m][k] = 1'b1;
        end else begin : g_mixed_pair
          assign reaches[m][k] = low_left[m] || edge_reaches[m][k];
        end
      end
    end

    // Find the intervals that cover each left and right edge, split by stored and received
    // neighbours
    // Stored blocks never cover each other, so only received edges have stored neighbours.
    always_comb begin
      for (int k = 0; k < INTERVALS; k++) begin
        left_by_received[k]  = 1'b0;
        right_by_received[k] = 1'b0;
        for (int m = SACK_BLOCKS; m < INTERVALS; m++) begin
          if (m != k) begin
            left_by_received[k]  = left_by_received[k]
                                   || (interval[m] && left_first[m][k] && reaches[k][m]);
            right_by_received[k] = right_by_received[k]
                                   || (interval[m] && reaches[m][k] && right_after[m][k]);
          end
        end
      end

      for (int block = 0; block < SACK_BLOCKS; block++) begin
        left_by_stored[block]  = 1'b0;
        right_by_stored[block] = 1'b0;
        for (int m = 0; m < SACK_BLOCKS; m++) begin
          left_by_stored[block]  = left_by_stored[block]
                                   || (interval[m] && left_first[m][SACK_BLOCKS+block]
                                       && reaches[SACK_BLOCKS+block][m]);
          right_by_stored[block] = right_by_stored[block]
                                   || (interval[m] && reaches[m][SACK_BLOCKS+block]
                                       && right_after[m][SACK_BLOCKS+block]);
        end
      end
    end

    // Keep the intervals whose edges no other interval covers, so that the union
    // starts and ends leave merge 1 finished and merge 2 ranks them at once
    assign union_start = interval & ~left_by_received & ~{left_by_stored, {SACK_BLOCKS{1'b0}}};
    assign union_end   = interval & ~right_by_received & ~{right_by_stored, {SACK_BLOCKS{1'b0}}};

    assign order[later] = '{
      low_left:    low_left,
      union_start: union_start,
      union_end:   union_end,
      first_pair:  first_pair
    };
  end

  // Take the result of the order that the compare found
  order_t chosen;

  assign chosen = order[ack_later];

  // Route an append record through blocks 0 and 1
  logic [INTERVALS-1:0] kept_start;
  logic [INTERVALS-1:0] kept_end;

  assign kept_start = is_append ? INTERVALS'(2'b11) : chosen.union_start;
  assign kept_end   = is_append ? INTERVALS'(2'b11) : chosen.union_end;

  // Count invalid received blocks, and once more for a block count above four
  logic [2:0] invalid_count;

  assign invalid_count = ack_update ? ack_invalid_count : 3'd0;

  // Sort out the append
  record_t           stored_record;
  sack_block_t [1:0] record_blocks;
  logic              record_covered;
  logic              append_closed;
  logic              append_covered;
  logic              append_full;
  logic              append_store;

  always_comb begin
    stored_record       = m1_record;
    stored_record.valid = 1'b1;
  end

  assign record_blocks  = stored_record;
  assign append_closed  = is_append && (!state.open || m1_stale);
  assign append_covered = is_append && state.open && !m1_stale && record_covered;
  assign append_full    = is_append && state.open && !m1_stale && !record_covered && state.used[3];
  assign append_store   = is_append && state.open && !m1_stale && !record_covered && !state.used[3];

  // Build the state word apart from what merge 2 adds
  /* verilator lint_off UNUSEDSIGNAL */
  state_word_t base;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    base = state;
    if (ack_update) begin
      base.cumulative_ack = new_ack;
    end
    if (is_open || is_close) begin
      base = '0;
    end
    if (is_open) begin
      base.cumulative_ack = m1_initial;
      base.open           = 1'b1;
    end
  end

  // Clip the left edges, and carry an append record in blocks 0 and 1
  seq_t [INTERVALS-1:0] clipped_left;
  seq_t [INTERVALS-1:0] kept_right;

  for (genvar k = 0; k < INTERVALS; k++) begin : g_clip
    if (k < 2) begin : g_record
      assign clipped_left[k] = is_append ? record_blocks[k].left
                                         : (chosen.low_left[k] ? new_ack : left_edge[k]);
      assign kept_right[k]   = is_append ? record_blocks[k].right : right_edge[k];
    end else begin : g_block
      assign clipped_left[k] = chosen.low_left[k] ? new_ack : left_edge[k];
      assign kept_right[k]   = right_edge[k];
    end
  end

  // Retire the covered records and test the append against the old cumulative ACK
  logic [2:0]            next_tail;
  logic [3:0]            next_used;
  logic [RING_SLOTS-1:0] release_slots;

  rte_retire u_retire (
    .clk            (clk),
    .enable         (ack_update),
    .ack_later      (ack_later),
    .old_ack        (old_ack),
    .slot_old_ack   (m1_slot_old_ack),
    .slot_received_ack (m1_slot_received_ack),
    .records        (m1_records),
    .tail           (base.tail),
    .used           (base.used),
    .append_start   (m1_record.start),
    .append_length  (m1_record.length),
    .append_covered (record_covered),
    .next_tail      (next_tail),
    .next_used      (next_used),
    .release_slots  (release_slots)
  );

  // ---------------------------------------------------------------------------
  // Merge register

  logic                            mid_valid;
  logic [1:0]                      mid_kind;
  logic [7:0]                      mid_index;
  logic [7:0]                      mid_tag;
  logic                            mid_update;
  logic                            mid_closed_ack;
  logic                            mid_closed_append;
  logic                            mid_covered_append;
  logic                            mid_append_release;
  logic                            mid_append_full;
  logic                            mid_append_store;
  logic                            mid_respond;
  logic [2:0]                      mid_slot;
  logic [2:0]                      mid_invalid_count;
  logic [STATE_BITS-1:0]           mid_base;
  seq_t [INTERVALS-1:0]            mid_left;
  seq_t [INTERVALS-1:0]            mid_right;
  logic [INTERVALS-1:0]            mid_union_start;
  logic [INTERVALS-1:0]            mid_union_end;
  logic [INTERVALS-1:0]            mid_low_left;
  logic [PAIRS-1:0]                mid_first_pair;
  logic [PAIRS-1:0]                mid_after_pair;
  logic                            mid_forwarded;

  always_ff @(posedge clk) begin
    if (reset) begin
      mid_valid <= 1'b0;
    end else begin
      mid_valid <= m1_valid;
    end
  end

  always_ff @(posedge clk) begin
    mid_kind           <= m1_kind;
    mid_index          <= m1_index;
    mid_tag            <= m1_tag;
    mid_update         <= ack_update;
    mid_closed_ack     <= is_ack && !state.open;
    mid_closed_append  <= append_closed;
    mid_covered_append <= append_covered;
    mid_append_release <= append_covered && m1_record.last;
    mid_append_full    <= append_full;
    mid_append_store   <= append_store;
    mid_respond        <= is_open || is_close;
    mid_slot           <= state.tail + state.used[2:0];
    mid_invalid_count  <= invalid_count;
    mid_base           <= base[STATE_BITS-1:0];
    mid_left           <= clipped_left;
    mid_right          <= kept_right;
    mid_union_start    <= kept_start;
    mid_union_end      <= kept_end;
    mid_low_left       <= chosen.low_left;
    mid_forwarded      <= m1_forwarded;
    mid_first_pair     <= chosen.first_pair;
    mid_after_pair     <= after_pair;
  end

  // ---------------------------------------------------------------------------
  // Merge 2

  // Restore the order of starts and of ends
  matrix_t start_before;
  matrix_t end_before;

  assign start_before = expand(mid_first_pair, 1'b1);
  assign end_before   = expand(~mid_after_pair, 1'b1);

  // Rank the starts and ends and pick the four lowest
  logic [SACK_BLOCKS-1:0][INTERVALS-1:0] pick_start;
  logic [SACK_BLOCKS-1:0][INTERVALS-1:0] pick_end;

  always_comb begin
    for (int k = 0; k < INTERVALS; k++) begin
      logic [2:0] start_rank;
      logic [2:0] end_rank;

      start_rank = '0;
      end_rank   = '0;
      for (int m = 0; m < INTERVALS; m++) begin
        start_rank = start_rank + {2'b00, mid_union_start[m] && start_before[m][k]};
        end_rank   = end_rank + {2'b00, mid_union_end[m] && end_before[m][k]};
      end
      for (int j = 0; j < SACK_BLOCKS; j++) begin
        pick_start[j][k] = mid_union_start[k] && (start_rank == 3'(j));
        pick_end[j][k]   = mid_union_end[k] && (end_rank == 3'(j));
      end
    end
  end

  // Select the new blocks
  sack_block_t [SACK_BLOCKS-1:0] new_blocks;

  always_comb begin
    for (int j = 0; j < SACK_BLOCKS; j++) begin
      new_blocks[j] = '0;
      for (int k = 0; k < INTERVALS; k++) begin
        new_blocks[j].left  = new_blocks[j].left | ({32{pick_start[j][k]}} & mid_left[k]);
        new_blocks[j].right = new_blocks[j].right | ({32{pick_end[j][k]}} & mid_right[k]);
      end
    end
  end

  // Count the kept blocks
  logic [3:0] start_total;
  logic [2:0] block_total;

  always_comb begin
    start_total = '0;
    for (int k = 0; k < INTERVALS; k++) begin
      start_total = start_total + {3'b000, mid_union_start[k]};
    end
    block_total = (start_total > 4'(SACK_BLOCKS)) ? 3'(SACK_BLOCKS) : start_total[2:0];
  end

  // Form the holes
  logic [SACK_BLOCKS-1:0] hole_exists;
  logic [SACK_BLOCKS-1:0] hole_found;

  always_comb begin
    for (int j = 0; j < SACK_BLOCKS; j++) begin
      hole_exists[j] = 1'b0;
      for (int k = 0; k < INTERVALS; k++) begin
        hole_exists[j] = hole_exists[j] || (pick_start[j][k] && !(j == 0 && mid_low_left[k]));
      end
      hole_found[j] = mid_update && hole_exists[j];
    end
  end

  // Assemble the new state word
  /* verilator lint_off UNUSEDSIGNAL */
  state_word_t next_state;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    next_state      = state_word_t'(mid_base);
    next_state.tail = next_tail;
    next_state.used = next_used + {3'b000, mid_append_store};
    if (mid_update) begin
      next_state.block_count = block_total;
    end

    // Take the hold-off of the operation one turn older, which its capture missed
    // because the hold-off check runs after merge 2
    if (mid_forwarded && !mid_respond) begin
      {next_state.resent, next_state.stamp} = holdoff_forward;
    end
  end

  // ---------------------------------------------------------------------------
  // Merge 2 result and forwarding register

  logic event_closed_ack;
  logic event_invalid_sack;
  logic event_closed_append;
  logic event_covered_append;

  logic [STATE_BITS-1:0] state_bits;

  always_ff @(posedge clk) begin
    m2_kind    <= mid_kind;
    m2_index   <= mid_index;
    m2_tag     <= mid_tag;
    m2_slot    <= mid_slot;
    state_bits <= next_state[STATE_BITS-1:0];
    m2_sack    <= new_blocks;
  end

  assign m2_state = state_bits;

  // Offer the next state before its register, for forwarding into the read registers
  assign m2_next_state = next_state;
  assign m2_next_sack = new_blocks;

  always_ff @(posedge clk) begin
    if (reset) begin
      m2_valid             <= 1'b0;
      m2_write_state       <= 1'b0;
      m2_write_sack        <= 1'b0;
      m2_write_record      <= 1'b0;
      m2_append_wait       <= 1'b0;
      m2_hole_found        <= '0;
      m2_release           <= '0;
      m2_append_release    <= 1'b0;
      m2_respond           <= 1'b0;
      m2_invalid_count     <= '0;
      event_closed_ack     <= 1'b0;
      event_invalid_sack   <= 1'b0;
      event_closed_append  <= 1'b0;
      event_covered_append <= 1'b0;
    end else begin
      m2_valid             <= mid_valid;
      m2_write_state       <= mid_valid && (mid_update || mid_append_store || mid_respond);
      m2_write_sack        <= mid_valid && mid_update;
      m2_write_record      <= mid_valid && mid_append_store;
      m2_append_wait       <= mid_valid && mid_append_full;
      m2_hole_found        <= {SACK_BLOCKS{mid_valid}} & hole_found;
      m2_release           <= {RING_SLOTS{mid_valid && mid_update}} & release_slots;
      m2_append_release    <= mid_valid && mid_append_release;
      m2_respond           <= mid_valid && mid_respond;
      m2_invalid_count     <= mid_valid ? mid_invalid_count : 3'd0;
      event_closed_ack     <= mid_valid && mid_closed_ack;
      event_invalid_sack   <= mid_valid && (mid_invalid_count != 3'd0);
      event_closed_append  <= mid_valid && mid_closed_append;
      event_covered_append <= mid_valid && mid_covered_append;
    end
  end

  // Place the events, leaving those raised elsewhere clear
  always_comb begin
    m2_event                       = '0;
    m2_event[EVENT_CLOSED_ACK]     = event_closed_ack;
    m2_event[EVENT_INVALID_SACK]   = event_invalid_sack;
    m2_event[EVENT_CLOSED_APPEND]  = event_closed_append;
    m2_event[EVENT_COVERED_APPEND] = event_covered_append;
  end

  // Read the record and the hole starts out of the state and block registers
  // An append carries its record in blocks 0 and 1, which it never writes back.
  sack_block_t [SACK_BLOCKS-2:0] lower_blocks;

  assign lower_blocks     = m2_sack[64*(SACK_BLOCKS-1)-1:0];
  assign m2_record        = m2_sack[127:0];
  assign m2_hole_start[0] = m2_state.cumulative_ack;

  for (genvar j = 1; j < SACK_BLOCKS; j++) begin : g_hole_start
    assign m2_hole_start[j] = lower_blocks[j-1].right;
  end

endmodule
