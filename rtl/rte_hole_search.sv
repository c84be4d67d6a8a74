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
  input  logic                          hole_valid,
  input  logic [SACK_BLOCKS-1:0]        hole_report,
  input  seq_t [SACK_BLOCKS-1:0]        hole_start,
  input  logic [2:0]                    hole_tail,
  input  logic [3:0]                    hole_used,
  input  logic [7:0]                    hole_index,
  output logic                          result_valid,
  input  logic                          result_ready,
  output resend_t                       result,
  output logic                          searched,
  output logic                          resent,
  output logic                          no_record,
  output logic [7:0]                    no_record_index
);

  // Holes, live slots and connection of one ACK
  typedef struct packed {
    seq_t [SACK_BLOCKS-1:0] start;
    logic [RING_SLOTS-1:0]  live;
    logic [7:0]             index;
  } hole_info_t;

  // Buffer control
  logic [1:0]                  busy;
  logic [1:0]                  fresh;
  logic                        next_buffer;
  logic [1:0][SACK_BLOCKS-1:0] pending;
  logic [1:0]                  started;
  logic [1:0][2:0]             remaining;
  hole_info_t [1:0]            info;

  // ACK that found both buffers busy, its records held in the capture register
  logic                   deferred_wait;
  logic [SACK_BLOCKS-1:0] deferred_report;
  logic [2:0]             deferred_count;
  hole_info_t             deferred_info;

  // Pipeline after the pick
  logic advance;
  logic compare_valid;
  logic compare_buffer;
  logic compare_first;
  logic match_valid;
  logic match_buffer;
  logic match_first;
  logic match_done;
  logic select_valid;

  // Hold every stage while the select register has a record that the resend queue cannot take
  assign advance    = !select_valid || result_ready;
  assign match_done = match_valid && advance;

  // Find the live slots of the ACK in merge 2
  hole_info_t             merge_info;
  logic [SACK_BLOCKS-1:0] merge_report;

  for (genvar slot = 0; slot < RING_SLOTS; slot++) begin : g_live
    logic [2:0] position;

    assign position              = 3'(slot) - hole_tail;
    assign merge_info.live[slot] = {1'b0, position} < hole_used;
  end

  assign merge_info.start = hole_start;
  assign merge_info.index = hole_index;
  assign merge_report     = hole_valid ? hole_report : '0;

  // Count the holes of merge 2
  logic [2:0] merge_count;

  always_comb begin
    merge_count = '0;
    for (int hole = 0; hole < SACK_BLOCKS; hole++) begin
      merge_count = merge_count + 3'(merge_report[hole]);
    end
  end

  // Show a fresh buffer with the holes of merge 2
  logic [1:0][SACK_BLOCKS-1:0] view_pending;
  hole_info_t [1:0]            view_info;
  logic [1:0]                  view_started;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      view_pending[buffer] = fresh[buffer] ? merge_report : pending[buffer];
      view_info[buffer]    = fresh[buffer] ? merge_info : info[buffer];
      view_started[buffer] = started[buffer] && !fresh[buffer];
    end
  end

  // Pick the lowest hole of the older buffer first
  logic                   older;
  logic                   pick_buffer;
  logic [SACK_BLOCKS-1:0] pick_holes;
  logic [SACK_BLOCKS-1:0] pick_hole;
  logic                   pick_valid;
  seq_t                   pick_start;

  assign older       = next_buffer;
  assign pick_buffer = (view_pending[older] != '0) ? older : !older;
  assign pick_holes  = view_pending[pick_buffer];
  assign pick_valid  = advance && (pick_holes != '0);
  assign pick_hole   = pick_holes & (~pick_holes + 1'b1);

  always_comb begin
    pick_start = '0;
    for (int hole = 0; hole < SACK_BLOCKS; hole++) begin
      pick_start = pick_start | ({32{pick_hole[hole]}} & view_info[pick_buffer].start[hole]);
    end
  end

  // Release a buffer once its last hole leaves compare 2
  logic [1:0]                  picked;
  logic [1:0][SACK_BLOCKS-1:0] left_pending;
  logic [1:0]                  releasing;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      picked[buffer]       = pick_valid && (pick_buffer == 1'(buffer));
      left_pending[buffer] = view_pending[buffer] & ~(picked[buffer] ? pick_hole : '0);
      releasing[buffer]    = busy[buffer]
                             && (fresh[buffer] ? (merge_report == '0)
                                               : (match_done && (match_buffer == 1'(buffer))
                                                  && (remaining[buffer] == 3'd1)));
    end
  end

  // Allocate the buffers in turn, or hold the ACK in the capture register
  logic target_free;
  logic deferred_load;
  logic normal_load;

  assign target_free    = !busy[next_buffer] || releasing[next_buffer];
  assign normal_load    = merge_ack && target_free;
  assign freeze         = merge_ack && !target_free;
  assign deferred_load  = frozen && !deferred_wait && target_free;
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
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        busy[buffer]    <= load_buffer[buffer] || (busy[buffer] && !releasing[buffer]);
        pending[buffer] <= left_pending[buffer];
        started[buffer] <= view_started[buffer] || picked[buffer];
        if (fresh[buffer]) begin
          remaining[buffer] <= merge_count;
        end else if (match_done && (match_buffer == 1'(buffer))) begin
          remaining[buffer] <= remaining[buffer] - 3'd1;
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
      end else if (deferred_load) begin
        frozen <= 1'b0;
      end
    end
  end

  // Keep the holes of the deferred ACK
  logic deferred_clk;

  rte_clock_gate u_deferred_gate (
    .clk         (clk),
    .enable      (deferred_wait),
    .test_enable (scan_en),
    .gated_clk   (deferred_clk)
  );

  always_ff @(posedge deferred_clk) begin
    deferred_report <= merge_report;
    deferred_count  <= merge_count;
    deferred_info   <= merge_info;
  end

  // Keep the holes of each buffer
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic       gated_clk;
    logic       load;
    hole_info_t kept;

    assign load = fresh[buffer] || (deferred_load && (next_buffer == 1'(buffer)));

    rte_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      kept <= fresh[buffer] ? merge_info : deferred_info;
    end

    assign info[buffer] = kept;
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
      match_buffer   <= compare_buffer;
      match_first    <= compare_first;
    end
  end

  // Compare each record beside its macro
  logic [RING_SLOTS-1:0]    hit;
  record_t [RING_SLOTS-1:0] match_record;

  for (genvar slot = 0; slot < RING_SLOTS; slot++) begin : g_slot
    logic        slot_clk;
    logic [3:0]  slot_compare_buffer;
    logic [3:0]  slot_match_buffer;
    seq_t        slot_hole_start;
    seq_t        record_start;
    logic [23:0] record_length;
    logic        record_live;
    logic        low_borrow;
    logic        high_same;
    logic        high_next;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [25:0] low_excess;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        low_hit;
    logic        slot_hit;
    logic        match_hit;

    // Copy the hole start and the picked buffer's record fields into each slot
    // at the pick, so that compare 1 starts from registers beside its macro
    rte_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_compare_buffer <= {4{pick_buffer}};
      slot_hole_start     <= pick_start;
      record_start        <= buffer_record[pick_buffer][slot].start;
      record_length       <= buffer_record[pick_buffer][slot].length;
      record_live         <= view_info[pick_buffer].live[slot];
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        slot_match_buffer <= slot_compare_buffer;
      end
    end

    for (genvar part = 0; part < 4; part++) begin : g_part
      assign match_record[slot][32*part +: 32] = buffer_record[slot_match_buffer[part]][slot][32*part +: 32];
    end

    // Compare 1: the hole start lies in the record when its offset into the
    // record is below the length. The low 24 bits of the offset meet the
    // length in one three-input adder. With a borrow out of the low bits the
    // offset is 2^24 more than hole - start - length shows.
    // The high byte is tested for both borrows at once.
    assign low_borrow = slot_hole_start[23:0] < record_start[23:0];
    assign high_same  = slot_hole_start[31:24] == record_start[31:24];
    assign high_next  = slot_hole_start[31:24] == record_start[31:24] + 8'd1;
    assign low_excess = {2'b00, slot_hole_start[23:0]} - {2'b00, record_start[23:0]} - {2'b00, record_length};
    assign low_hit    = low_borrow ? (high_next && (low_excess[25:24] == 2'b10)) : (high_same && low_excess[25]);
    assign slot_hit   = record_live && low_hit;

    always_ff @(posedge clk) begin
      if (advance) begin
        match_hit <= slot_hit;
      end
    end

    // Compare 2 takes the registered hit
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
      select_valid <= match_valid && any_hit && !repeated;
    end
  end

  assign result_valid = select_valid;

  // Merge holes of one ACK that fall in one record
  always_ff @(posedge clk) begin
    if (match_done) begin
      resent_slots <= match_first ? first_hit : (resent_slots | first_hit);
    end
  end

  // Pulse every hole that leaves compare 2, and the ones that gave a resend
  always_ff @(posedge clk) begin
    if (reset) begin
      searched  <= 1'b0;
      resent    <= 1'b0;
      no_record <= 1'b0;
    end else begin
      searched  <= match_done;
      resent    <= match_done && any_hit && !repeated;
      no_record <= match_done && !any_hit;
    end
  end

  always_ff @(posedge clk) begin
    no_record_index <= info[match_buffer].index;
  end

endmodule
