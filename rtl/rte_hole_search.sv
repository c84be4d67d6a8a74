// Hole to record search

module rte_hole_search
  import rte_pkg::*;
#(
  parameter int SLICE_INDEX = 0
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          merge_ack,
  output logic [1:0]                    load_buffer,
  output logic                          freeze,
  output logic                          frozen,
  input  record_t [1:0][RING_SLOTS-1:0] buffer_record,
  input  record_t [RING_SLOTS-1:0]      capture_record,
  input  logic                          check_valid,
  input  logic                          hole_valid,
  input  logic [SACK_BLOCKS-1:0]        hole_found,
  input  seq_t [SACK_BLOCKS-1:0]        hole_start,
  input  logic [2:0]                    hole_tail,
  input  logic [3:0]                    hole_used,
  input  logic [7:0]                    hole_index,
  input  logic [RING_SLOTS-1:0]         hole_resent,
  input  logic [STAMP_BITS-1:0]         hole_stamp,
  input  logic [HOLDOFF_BITS-1:0]       holdoff,
  input  logic [STAMP_BITS-1:0]         time_now,
  input  logic [7:0]                    entered,
  output logic [RING_SLOTS-1:0]         checked_resent,
  output logic [STAMP_BITS-1:0]         checked_stamp,
  output logic                          result_valid,
  input  logic                          result_ready,
  output resend_t                       result,
  output logic [7:0]                    searched,
  output logic                          resent,
  output logic                          no_record,
  output logic [7:0]                    no_record_index
);

  // Record hits of each hole and connection of one ACK
  typedef struct packed {
    logic [SACK_BLOCKS-1:0][RING_SLOTS-1:0] hits;
    logic [7:0]                             index;
  } hole_info_t;

  // Buffer control
  logic [1:0]                  busy;
  logic [1:0]                  fresh;
  logic                        next_buffer;
  logic [1:0][SACK_BLOCKS-1:0] pending;
  logic [1:0]                  started;
  logic [1:0][2:0]             remaining;
  hole_info_t [1:0]            info;
  logic [1:0][7:0]             entry_mark;

  // ACK that found both buffers busy, its records held in the capture register
  logic                   deferred_wait;
  logic [SACK_BLOCKS-1:0] deferred_report;
  logic [2:0]             deferred_count;
  hole_info_t             deferred_info;
  logic [7:0]             deferred_mark;

  // Pipeline after the pick
  logic advance;
  logic compare_valid;
  logic compare_buffer;
  logic compare_first;
  logic compare_early;
  logic [SACK_BLOCKS-1:0] compare_hole;
  logic match_valid;
  logic match_held;
  logic match_buffer;
  logic match_first;
  logic match_done;
  logic select_valid;

  // Hold every stage while the select register has a record that the resend queue cannot take
  assign advance    = !select_valid || result_ready;
  assign match_done = match_valid && advance;

  // Take the records of the ACK in merge 2 from its fresh buffer, or from the
  // capture register when both buffers were held. Each slot has its own copies of
  // the fresh flags for the start and the length, because one pair would drive
  // about 450 multiplexers.
  logic [RING_SLOTS-1:0][1:0] start_fresh;
  logic [RING_SLOTS-1:0][1:0] length_fresh;
  seq_t [RING_SLOTS-1:0]      check_start;
  logic [RING_SLOTS-1:0][23:0] check_length;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_fresh  <= '0;
      length_fresh <= '0;
    end else begin
      start_fresh  <= {RING_SLOTS{normal_load ? load_buffer : 2'b00}};
      length_fresh <= {RING_SLOTS{normal_load ? load_buffer : 2'b00}};
    end
  end

  always_comb begin
    for (int slot = 0; slot < RING_SLOTS; slot++) begin
      if (start_fresh[slot][0]) begin
        check_start[slot] = buffer_record[0][slot].start;
      end else if (start_fresh[slot][1]) begin
        check_start[slot] = buffer_record[1][slot].start;
      end else begin
        check_start[slot] = capture_record[slot].start;
      end
      if (length_fresh[slot][0]) begin
        check_length[slot] = buffer_record[0][slot].length;
      end else if (length_fresh[slot][1]) begin
        check_length[slot] = buffer_record[1][slot].length;
      end else begin
        check_length[slot] = capture_record[slot].length;
      end
    end
  end

  // Map every hole to the live records that hold its first byte
  hole_info_t             merge_info;
  logic [SACK_BLOCKS-1:0] merge_report;
  logic [RING_SLOTS-1:0]  live;

  for (genvar slot = 0; slot < RING_SLOTS; slot++) begin : g_check
    logic [2:0] position;

    assign position   = 3'(slot) - hole_tail;
    assign live[slot] = {1'b0, position} < hole_used;

    for (genvar hole = 0; hole < SACK_BLOCKS; hole++) begin : g_hole
      seq_t        start;
      logic [23:0] length;
      logic        low_borrow;
      logic        high_same;
      logic        high_next;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [25:0] low_excess;
      /* verilator lint_on UNUSEDSIGNAL */
      logic        low_hit;

      // The hole start lies in the record when its offset into the record is
      // below the length. The low 24 bits of the offset meet the length in one
      // three-input adder, and the high byte is tested for both borrows at once.
      assign start      = check_start[slot];
      assign length     = check_length[slot];
      assign low_borrow = hole_start[hole][23:0] < start[23:0];
      assign high_same  = hole_start[hole][31:24] == start[31:24];
      assign high_next  = hole_start[hole][31:24] == start[31:24] + 8'd1;
      assign low_excess = {2'b00, hole_start[hole][23:0]} - {2'b00, start[23:0]} - {2'b00, length};
      assign low_hit    = low_borrow ? (high_next && (low_excess[25:24] == 2'b10)) : (high_same && low_excess[25]);

      assign merge_info.hits[hole][slot] = live[slot] && low_hit;
    end
  end

  assign merge_info.index = hole_index;
  assign merge_report     = hole_valid ? hole_found : '0;

  // Register the check of every operation in merge 2, and measure its hold-off
  logic [SACK_BLOCKS-1:0][RING_SLOTS-1:0] check_hits;
  logic [SACK_BLOCKS-1:0]                 check_found;
  logic [RING_SLOTS-1:0]                  check_resent;
  logic [STAMP_BITS-1:0]                  check_stamp;
  logic [STAMP_BITS-1:0]                  check_time;
  logic                                   check_expired;
  logic                                   check_clk;
  logic [STAMP_BITS-1:0]                  elapsed;

  assign elapsed = time_now - hole_stamp;

  rte_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_valid),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_hits    <= merge_info.hits;
    check_found   <= merge_report;
    check_resent  <= hole_resent & live;
    check_stamp   <= hole_stamp;
    check_time    <= time_now;
    check_expired <= elapsed > STAMP_BITS'(holdoff);
  end

  // Hold off each hole whose record was resent, until the hold-off has passed
  // since the connection's last resend, and stamp the connection on any other resend.
  // Records never overlap, so a hole is held on any hit in a resent slot, which
  // keeps the first-hit select out of the held holes' paths.
  logic [SACK_BLOCKS-1:0][RING_SLOTS-1:0] check_first;
  logic [SACK_BLOCKS-1:0]                 held;
  logic [SACK_BLOCKS-1:0]                 reported;

  always_comb begin
    checked_resent = check_resent;
    for (int hole = 0; hole < SACK_BLOCKS; hole++) begin
      check_first[hole] = check_hits[hole] & (~check_hits[hole] + 1'b1);
      held[hole]        = check_found[hole] && ((check_hits[hole] & check_resent) != '0) && !check_expired;
      reported[hole]    = check_found[hole] && (check_first[hole] != '0) && !held[hole];
      checked_resent    = checked_resent | ({RING_SLOTS{check_found[hole]}} & check_first[hole]);
    end
    checked_stamp = (reported != '0) ? check_time : check_stamp;
  end

  // Count the holes of merge 2
  logic [2:0] merge_count;

  always_comb begin
    merge_count = '0;
    for (int hole = 0; hole < SACK_BLOCKS; hole++) begin
      merge_count = merge_count + 3'(merge_report[hole]);
    end
  end

  // Count the held holes that the buffer of the checked ACK had not picked yet,
  // or that its deferred register keeps
  logic [1:0]                  fresh_late;
  logic                        deferred_late;
  logic [1:0][SACK_BLOCKS-1:0] dropped;
  logic [1:0][2:0]             dropped_count;
  logic [SACK_BLOCKS-1:0]      deferred_dropped;
  logic [2:0]                  deferred_dropped_count;
  logic [SACK_BLOCKS-1:0]      deferred_view;
  logic [2:0]                  deferred_view_count;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      dropped[buffer]       = (fresh_late[buffer] && !fresh[buffer]) ? (pending[buffer] & held) : '0;
      dropped_count[buffer] = '0;
      for (int hole = 0; hole < SACK_BLOCKS; hole++) begin
        dropped_count[buffer] = dropped_count[buffer] + 3'(dropped[buffer][hole]);
      end
    end
    deferred_dropped       = deferred_late ? (deferred_report & held) : '0;
    deferred_dropped_count = '0;
    for (int hole = 0; hole < SACK_BLOCKS; hole++) begin
      deferred_dropped_count = deferred_dropped_count + 3'(deferred_dropped[hole]);
    end
    deferred_view       = deferred_report & ~deferred_dropped;
    deferred_view_count = deferred_count - deferred_dropped_count;
  end

  // Show a fresh buffer with the holes of merge 2, and drop held holes in the
  // cycle after, once the check has found them
  logic [1:0][SACK_BLOCKS-1:0] view_pending;
  logic [1:0]                  view_started;
  logic [1:0][2:0]             view_remaining;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      view_pending[buffer]   = fresh[buffer] ? merge_report : (pending[buffer] & ~dropped[buffer]);
      view_started[buffer]   = started[buffer] && !fresh[buffer];
      view_remaining[buffer] = remaining[buffer] - dropped_count[buffer];
    end
  end

  // Pick the lowest hole of the older buffer first
  logic                   older;
  logic                   pick_buffer;
  logic [SACK_BLOCKS-1:0] pick_holes;
  logic [SACK_BLOCKS-1:0] pick_hole;
  logic                   pick_valid;

  assign older       = next_buffer;
  assign pick_buffer = (view_pending[older] != '0) ? older : !older;
  assign pick_holes  = view_pending[pick_buffer];
  assign pick_valid  = advance && (pick_holes != '0);
  assign pick_hole   = pick_holes & (~pick_holes + 1'b1);

  // Release a buffer once its last hole leaves compare 2, or in the cycle after
  // the check has dropped all that it had left. Both tests read registers only,
  // because the release feeds the freeze and the buffer clock gates.
  logic [1:0]                  picked;
  logic [1:0][SACK_BLOCKS-1:0] left_pending;
  logic [1:0]                  releasing;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      picked[buffer]       = pick_valid && (pick_buffer == 1'(buffer));
      left_pending[buffer] = view_pending[buffer] & ~(picked[buffer] ? pick_hole : '0);
      releasing[buffer]    = busy[buffer]
                             && (fresh[buffer] ? (merge_report == '0)
                                               : ((remaining[buffer] == 3'd0)
                                                  || (match_done && (match_buffer == 1'(buffer))
                                                      && (remaining[buffer] == 3'd1))));
    end
  end

  // Allocate the buffers in turn, or hold the ACK in the capture register
  logic target_free;
  logic deferred_load;
  logic normal_load;

  assign target_free    = !busy[next_buffer] || releasing[next_buffer];
  assign normal_load    = merge_ack && target_free;
  assign freeze         = merge_ack && !target_free;
  assign deferred_load  = frozen && !deferred_wait && !deferred_late && target_free;
  assign load_buffer[0] = (normal_load || deferred_load) && !next_buffer;
  assign load_buffer[1] = (normal_load || deferred_load) && next_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy          <= '0;
      fresh         <= '0;
      next_buffer   <= 1'b0;
      pending       <= '0;
      started       <= '0;
      remaining     <= '0;
      frozen        <= 1'b0;
      deferred_wait <= 1'b0;
      fresh_late    <= '0;
      deferred_late <= 1'b0;
    end else begin
      fresh_late    <= fresh;
      deferred_late <= deferred_wait;
      for (int buffer = 0; buffer < 2; buffer++) begin
        busy[buffer]    <= load_buffer[buffer] || (busy[buffer] && !releasing[buffer]);
        pending[buffer] <= left_pending[buffer];
        started[buffer] <= view_started[buffer] || picked[buffer];
        if (fresh[buffer]) begin
          remaining[buffer] <= merge_count;
        end else if (match_done && (match_buffer == 1'(buffer))) begin
          remaining[buffer] <= view_remaining[buffer] - 3'd1;
        end else begin
          remaining[buffer] <= view_remaining[buffer];
        end
        if (deferred_load && (next_buffer == 1'(buffer))) begin
          pending[buffer]   <= deferred_report;
          started[buffer]   <= 1'b0;
          remaining[buffer] <= deferred_count;
        end
      end
      fresh         <= normal_load ? load_buffer : 2'b00;
      deferred_wait <= freeze;
      if (load_buffer != 2'b00) begin
        next_buffer <= !next_buffer;
      end
      if (freeze) begin
        frozen <= 1'b1;
      end else if (deferred_wait && (merge_report == '0)) begin
        frozen <= 1'b0;
      end else if (deferred_late && (deferred_view == '0)) begin
        frozen <= 1'b0;
      end else if (deferred_load) begin
        frozen <= 1'b0;
      end
    end
  end

  // Keep the holes of the deferred ACK
  logic deferred_clk;

  rte_clock_gate u_deferred_gate (
    .clk         (clk),
    .enable      (deferred_wait || deferred_late),
    .test_enable (scan_en),
    .gated_clk   (deferred_clk)
  );

  // Drop the deferred ACK's held holes in the cycle after, once the check has found them
  always_ff @(posedge deferred_clk) begin
    if (deferred_wait) begin
      deferred_report <= merge_report;
      deferred_count  <= merge_count;
      deferred_info   <= merge_info;
      deferred_mark   <= entered;
    end else begin
      deferred_report <= deferred_view;
      deferred_count  <= deferred_view_count;
    end
  end

  // Keep the holes of each buffer
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic       gated_clk;
    logic       load;
    hole_info_t kept;
    logic [7:0] mark;

    assign load = fresh[buffer] || (deferred_load && (next_buffer == 1'(buffer)));

    rte_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      kept <= fresh[buffer] ? merge_info : deferred_info;
      mark <= fresh[buffer] ? entered : deferred_mark;
    end

    assign info[buffer]       = kept;
    assign entry_mark[buffer] = mark;
  end

  // Register the picked hole
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
      match_valid   <= 1'b0;
    end else if (advance) begin
      compare_valid <= pick_valid;
      match_valid   <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      compare_buffer <= pick_buffer;
      compare_first  <= !view_started[pick_buffer];
      compare_early  <= fresh[pick_buffer];
      compare_hole   <= pick_hole;
      match_buffer   <= compare_buffer;
      match_first    <= compare_first;
    end
  end

  // A hole picked in its buffer's fresh cycle is picked before the check has
  // found whether it is held. Take its held bit only in the first cycle after
  // the pick, when the check is still its own ACK's, and keep it through stalls,
  // because the check of any later operation replaces the held vector.
  logic compare_new;
  logic compare_held;
  logic compare_held_now;

  assign compare_held_now = (compare_early && compare_new) ? ((compare_hole & held) != '0) : compare_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_new  <= 1'b0;
      compare_held <= 1'b0;
      match_held   <= 1'b0;
    end else if (advance) begin
      compare_new  <= 1'b1;
      compare_held <= 1'b0;
      match_held   <= compare_held_now;
    end else begin
      compare_new  <= 1'b0;
      compare_held <= compare_held_now;
    end
  end

  // Take the picked hole's record hits
  logic [RING_SLOTS-1:0] compare_hits;

  always_comb begin
    compare_hits = '0;
    for (int hole = 0; hole < SACK_BLOCKS; hole++) begin
      compare_hits = compare_hits | ({RING_SLOTS{compare_hole[hole]}} & info[compare_buffer].hits[hole]);
    end
  end

  // Keep the picked buffer beside each record's channel
  logic [RING_SLOTS-1:0]    hit;
  record_t [RING_SLOTS-1:0] match_record;

  for (genvar slot = 0; slot < RING_SLOTS; slot++) begin : g_slot
    logic       slot_clk;
    logic [3:0] slot_compare_buffer;
    logic [3:0] slot_match_buffer;
    logic       match_hit;

    rte_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_compare_buffer <= {4{pick_buffer}};
      slot_match_buffer   <= slot_compare_buffer;
      match_hit           <= compare_hits[slot];
    end

    for (genvar part = 0; part < 4; part++) begin : g_part
      assign match_record[slot][32*part +: 32] = buffer_record[slot_match_buffer[part]][slot][32*part +: 32];
    end

    assign hit[slot] = match_hit;
  end

  // Select the first hit record
  logic [RING_SLOTS-1:0] first_hit;
  logic                  any_hit;
  logic                  repeated;
  logic [RING_SLOTS-1:0] resent_slots;
  resend_t               selected;

  assign first_hit = hit & (~hit + 1'b1);
  assign any_hit   = hit != '0;
  assign repeated  = !match_first && ((first_hit & resent_slots) != '0);

  always_comb begin
    selected.record = '0;
    for (int slot = 0; slot < RING_SLOTS; slot++) begin
      selected.record = selected.record | ({128{first_hit[slot]}} & match_record[slot]);
    end
    selected.connection = {2'(SLICE_INDEX), info[match_buffer].index};
  end

  // Register the selected record, so that the select and the resend queue
  // sit in separate cycles
  logic select_clk;

  rte_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (match_done),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    result <= selected;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else if (advance) begin
      select_valid <= match_valid && any_hit && !repeated && !match_held;
    end
  end

  assign result_valid = select_valid;

  // Merge holes of one ACK that fall in one record
  always_ff @(posedge clk) begin
    if (match_done) begin
      resent_slots <= match_first ? first_hit : (resent_slots | first_hit);
    end
  end

  // Count the holes searched in entry order, up to the first hole of the oldest ACK
  // still in a buffer or the deferred register. ACKs finish out of order, because
  // held holes leave at once while an older buffer's holes wait in compare, so a
  // count of finished holes would let a younger ACK's holes stand in for them. A
  // buffer stays busy until its last hole has left compare 2, and the count is
  // registered, so it moves with the resend pulse of that hole. In its first
  // cycle the deferred register always has a busy buffer ahead of it, and a fresh
  // buffer's mark is the entered count, so neither mark is read before it loads.
  logic [7:0] oldest_mark;

  always_comb begin
    oldest_mark = entered;
    if (frozen) begin
      oldest_mark = deferred_mark;
    end
    if (busy[!next_buffer] && !fresh[!next_buffer]) begin
      oldest_mark = entry_mark[!next_buffer];
    end
    if (busy[next_buffer]) begin
      oldest_mark = entry_mark[next_buffer];
    end
  end

  // Pulse the holes that gave a resend or found no record
  always_ff @(posedge clk) begin
    if (reset) begin
      searched  <= '0;
      resent    <= 1'b0;
      no_record <= 1'b0;
    end else begin
      searched  <= oldest_mark;
      resent    <= match_done && any_hit && !repeated && !match_held;
      no_record <= match_done && !any_hit;
    end
  end

  always_ff @(posedge clk) begin
    no_record_index <= info[match_buffer].index;
  end

endmodule
