// Connection slice

module rte_slice
  import rte_pkg::*;
#(
  parameter int SLICE_INDEX = 0
) (
  input  logic                clk,
  input  logic                reset_pin,
  input  logic                scan_en,
  input  logic                ack_valid,
  output logic                ack_ready,
  input  slice_ack_t          ack_op,
  input  logic                app_valid,
  output logic                app_ready,
  input  slice_append_t       app_op,
  input  logic [ORDER_BITS-1:0] app_order,
  input  logic                app_ordered,
  input  logic                cfg_valid,
  output logic                cfg_ready,
  input  slice_config_t       cfg_op,
  output logic [ORDER_BITS-1:0] config_issued,
  output logic                resend_valid,
  input  logic                resend_ready,
  output resend_t             resend,
  input  logic                resend_done,
  output logic                cpl_valid,
  input  logic                cpl_ready,
  output cpl_word_t           cpl,
  input  logic [HOLDOFF_BITS-1:0] holdoff,
  input  logic [STAMP_BITS-1:0] time_now,
  output logic [COUNTERS-1:0] event_pulse,
  output logic [9:0]          event_connection,
  output logic [2:0]          invalid_count,
  output logic [9:0]          hole_connection,
  output logic                swept
);

  localparam int COMPLETION_DEPTH = 3;
  localparam int FENCE_POINTER_BITS = $clog2(COMPLETION_DEPTH);
  localparam int MACROS = RING_SLOTS + 3;
  localparam int SACK_LOW = RING_SLOTS;
  localparam int SACK_HIGH = RING_SLOTS + 1;
  localparam int STATE = RING_SLOTS + 2;

  // Completion queue entry, one ACK's released slots from the old tail on, or a single word
  typedef struct packed {
    logic                        response;
    logic [RING_SLOTS-1:0]       mask;
    logic [RING_SLOTS-1:0][15:0] id;
    logic [7:0]                  index;
  } completion_entry_t;

  // Fence of one completion queue entry
  typedef struct packed {
    logic [7:0] hole_mark;
    logic [7:0] resend_mark;
    logic       holes_passed;
    logic       resends_passed;
  } fence_t;

  // Slice reset register
  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_pin;
  end

  // Arm the assertions at the first reset, because a random start state breaks them
  bit checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Scheduler
  logic                  operation_hold;
  logic                  freeze;
  logic                  frozen;
  logic [MACROS-1:0][7:0] memory_address;
  logic [MACROS-1:0]     memory_read;
  logic                  write_state;
  logic                  write_sack;
  logic [RING_SLOTS-1:0] write_record;
  logic                  sweeping;
  logic                  capture_load;
  logic                  bypass_state;
  logic                  bypass_sack;
  logic                  m1_valid;
  logic [1:0]            m1_kind;
  logic [7:0]            m1_index;
  slice_ack_t            m1_ack;
  record_t               m1_record;
  seq_t                  m1_initial;
  logic [7:0]            m1_tag;
  logic                  capture_forward;
  logic                  merge_valid;
  logic [1:0]            merge_kind;
  logic [15:0]           append_command_id;

  // Merge 2 result
  logic                        m2_valid;
  logic [1:0]                  m2_kind;
  logic [7:0]                  m2_index;
  logic [7:0]                  m2_tag;
  state_word_t                 m2_state;
  logic [255:0]                m2_sack;
  logic                        m2_write_state;
  logic                        m2_write_sack;
  logic                        m2_write_record;
  logic [2:0]                  m2_slot;
  record_t                     m2_record;
  logic                        m2_append_wait;
  logic [SACK_BLOCKS-1:0]      m2_hole_found;
  seq_t [SACK_BLOCKS-1:0]      m2_hole_start;
  logic [RING_SLOTS-1:0]       m2_release;
  logic                        m2_append_release;
  logic                        m2_respond;
  logic [COUNTERS-1:0]         m2_event;
  logic [2:0]                  m2_invalid_count;
  state_word_t                 m2_next_state;
  logic [255:0]                m2_next_sack;
  logic                        m1_stale;

  rte_slice_sched #(
    .MACROS (MACROS)
  ) u_sched (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .ack_valid         (ack_valid),
    .ack_ready         (ack_ready),
    .ack_op            (ack_op),
    .app_valid         (app_valid),
    .app_ready         (app_ready),
    .app_op            (app_op),
    .app_order         (app_order),
    .app_ordered       (app_ordered),
    .cfg_valid         (cfg_valid),
    .cfg_ready         (cfg_ready),
    .cfg_op            (cfg_op),
    .config_issued     (config_issued),
    .operation_hold    (operation_hold),
    .freeze            (freeze),
    .frozen            (frozen),
    .m2_valid          (m2_valid),
    .m2_kind           (m2_kind),
    .m2_index          (m2_index),
    .m2_write_state    (m2_write_state),
    .m2_write_sack     (m2_write_sack),
    .m2_write_record   (m2_write_record),
    .m2_slot           (m2_slot),
    .m2_append_wait    (m2_append_wait),
    .memory_address    (memory_address),
    .memory_read       (memory_read),
    .write_state       (write_state),
    .write_sack        (write_sack),
    .write_record      (write_record),
    .sweeping          (sweeping),
    .swept             (swept),
    .capture_load      (capture_load),
    .bypass_state      (bypass_state),
    .bypass_sack       (bypass_sack),
    .m1_valid          (m1_valid),
    .m1_kind           (m1_kind),
    .m1_index          (m1_index),
    .m1_ack            (m1_ack),
    .m1_record         (m1_record),
    .m1_stale          (m1_stale),
    .m1_initial        (m1_initial),
    .m1_tag            (m1_tag),
    .capture_forward   (capture_forward),
    .merge_valid       (merge_valid),
    .merge_kind        (merge_kind),
    .append_command_id (append_command_id)
  );

  // Write-back data, zero during the sweep. The hold-off fields come straight
  // from the hold-off check, which finishes in the write-back cycle.
  logic                  state_write_clk;
  logic                  sack_write_clk;
  logic                  record_write_clk;
  state_word_t           state_write_base;
  logic                  state_write_checked;
  state_word_t           state_write_data;
  logic [255:0]          sack_write_data;
  record_t               record_write_data;
  logic [RING_SLOTS-1:0] checked_resent;
  logic [STAMP_BITS-1:0] checked_stamp;

  rte_clock_gate u_state_write_gate (
    .clk         (clk),
    .enable      (sweeping || (m2_valid && m2_write_state)),
    .test_enable (scan_en),
    .gated_clk   (state_write_clk)
  );

  rte_clock_gate u_sack_write_gate (
    .clk         (clk),
    .enable      (sweeping || (m2_valid && m2_write_sack)),
    .test_enable (scan_en),
    .gated_clk   (sack_write_clk)
  );

  rte_clock_gate u_record_write_gate (
    .clk         (clk),
    .enable      (sweeping || (m2_valid && m2_write_record)),
    .test_enable (scan_en),
    .gated_clk   (record_write_clk)
  );

  always_ff @(posedge state_write_clk) begin
    state_write_base    <= sweeping ? '0 : m2_state;
    state_write_checked <= !sweeping;
  end

  always_comb begin
    state_write_data = state_write_base;
    if (state_write_checked) begin
      state_write_data.resent = checked_resent;
      state_write_data.stamp  = checked_stamp;
    end else begin
      state_write_data.resent = '0;
      state_write_data.stamp  = '0;
    end
  end

  always_ff @(posedge sack_write_clk) begin
    sack_write_data <= sweeping ? '0 : m2_sack;
  end

  always_ff @(posedge record_write_clk) begin
    record_write_data <= sweeping ? '0 : m2_record;
  end

  // Memories
  logic [RING_SLOTS-1:0]        record_enable;
  logic [RING_SLOTS-1:0][127:0] record_read;
  logic [127:0]                 sack_low_read;
  logic [127:0]                 sack_high_read;
  logic [63:0]                  state_read;

  assign record_enable = write_record | memory_read[RING_SLOTS-1:0];

  rte_sram_256x128 u_rec0 (
    .clk          (clk),
    .chip_enable  (record_enable[0]),
    .write_enable (write_record[0]),
    .address      (memory_address[0]),
    .write_data   (record_write_data),
    .read_data    (record_read[0])
  );

  rte_sram_256x128 u_rec1 (
    .clk          (clk),
    .chip_enable  (record_enable[1]),
    .write_enable (write_record[1]),
    .address      (memory_address[1]),
    .write_data   (record_write_data),
    .read_data    (record_read[1])
  );

  rte_sram_256x128 u_rec2 (
    .clk          (clk),
    .chip_enable  (record_enable[2]),
    .write_enable (write_record[2]),
    .address      (memory_address[2]),
    .write_data   (record_write_data),
    .read_data    (record_read[2])
  );

  rte_sram_256x128 u_rec3 (
    .clk          (clk),
    .chip_enable  (record_enable[3]),
    .write_enable (write_record[3]),
    .address      (memory_address[3]),
    .write_data   (record_write_data),
    .read_data    (record_read[3])
  );

  rte_sram_256x128 u_rec4 (
    .clk          (clk),
    .chip_enable  (record_enable[4]),
    .write_enable (write_record[4]),
    .address      (memory_address[4]),
    .write_data   (record_write_data),
    .read_data    (record_read[4])
  );

  rte_sram_256x128 u_rec5 (
    .clk          (clk),
    .chip_enable  (record_enable[5]),
    .write_enable (write_record[5]),
    .address      (memory_address[5]),
    .write_data   (record_write_data),
    .read_data    (record_read[5])
  );

  rte_sram_256x128 u_rec6 (
    .clk          (clk),
    .chip_enable  (record_enable[6]),
    .write_enable (write_record[6]),
    .address      (memory_address[6]),
    .write_data   (record_write_data),
    .read_data    (record_read[6])
  );

  rte_sram_256x128 u_rec7 (
    .clk          (clk),
    .chip_enable  (record_enable[7]),
    .write_enable (write_record[7]),
    .address      (memory_address[7]),
    .write_data   (record_write_data),
    .read_data    (record_read[7])
  );

  rte_sram_256x128 u_sack_lo (
    .clk          (clk),
    .chip_enable  (memory_read[SACK_LOW] || write_sack),
    .write_enable (write_sack),
    .address      (memory_address[SACK_LOW]),
    .write_data   (sack_write_data[127:0]),
    .read_data    (sack_low_read)
  );

  rte_sram_256x128 u_sack_hi (
    .clk          (clk),
    .chip_enable  (memory_read[SACK_HIGH] || write_sack),
    .write_enable (write_sack),
    .address      (memory_address[SACK_HIGH]),
    .write_data   (sack_write_data[255:128]),
    .read_data    (sack_high_read)
  );

  rte_sram_256x64 u_state (
    .clk          (clk),
    .chip_enable  (memory_read[STATE] || write_state),
    .write_enable (write_state),
    .address      (memory_address[STATE]),
    .write_data   (state_write_data),
    .read_data    (state_read)
  );

  // Read registers beside each macro, kept while the search has no buffer free
  logic capture_record;

  assign capture_record = capture_load && !freeze;

  record_t [RING_SLOTS-1:0] record_capture;
  seq_t [RING_SLOTS-1:0]    slot_old_ack;
  seq_t [RING_SLOTS-1:0]    slot_received_ack;
  logic [127:0]             sack_low_capture;
  logic [127:0]             sack_high_capture;
  logic [127:0]             sack_low_copy;
  logic [127:0]             sack_high_copy;
  state_word_t              state_capture;
  seq_t                     old_ack_next;

  // Give each slot its own copy of both cumulative ACKs for retirement, so that
  // merge 1 compares every record end with registers in its own channel
  always_comb begin
    if (capture_forward) begin
      old_ack_next = m2_next_state.cumulative_ack;
    end else if (bypass_state) begin
      old_ack_next = state_write_data.cumulative_ack;
    end else begin
      old_ack_next = state_read[31:0];
    end
  end

  for (genvar slot = 0; slot < RING_SLOTS; slot++) begin : g_capture
    logic    gated_clk;
    record_t captured;
    seq_t    old_ack;
    seq_t    received_ack;

    rte_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_record),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      captured     <= record_read[slot];
      old_ack      <= old_ack_next;
      received_ack <= m1_ack.cumulative_ack;
    end

    assign record_capture[slot]    = captured;
    assign slot_old_ack[slot]      = old_ack;
    assign slot_received_ack[slot] = received_ack;
  end

  logic sack_low_clk;
  logic sack_high_clk;
  logic state_clk;

  rte_clock_gate u_sack_low_gate (
    .clk         (clk),
    .enable      (capture_record),
    .test_enable (scan_en),
    .gated_clk   (sack_low_clk)
  );

  rte_clock_gate u_sack_high_gate (
    .clk         (clk),
    .enable      (capture_record),
    .test_enable (scan_en),
    .gated_clk   (sack_high_clk)
  );

  rte_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (capture_record),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // Take the result of the merge 2 in progress when it is an ACK of the same
  // index, else a write-back that the memory has not yet done, else the read data.
  // The blocks are captured twice, so that each copy feeds half of the compares
  // against the received blocks in merge 1.
  logic [255:0] sack_next;

  always_comb begin
    if (capture_forward) begin
      sack_next = m2_next_sack;
    end else if (bypass_sack) begin
      sack_next = sack_write_data;
    end else begin
      sack_next = {sack_high_read, sack_low_read};
    end
  end

  always_ff @(posedge sack_low_clk) begin
    sack_low_capture <= sack_next[127:0];
    sack_low_copy    <= sack_next[127:0];
  end

  always_ff @(posedge sack_high_clk) begin
    sack_high_capture <= sack_next[255:128];
    sack_high_copy    <= sack_next[255:128];
  end

  always_ff @(posedge state_clk) begin
    if (capture_forward) begin
      state_capture <= m2_next_state;
    end else if (bypass_state) begin
      state_capture <= state_write_data;
    end else begin
      state_capture <= state_read;
    end
  end

  // Scoreboard and retirement
  rte_sack_scoreboard u_scoreboard (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .capture_load      (capture_record),
    .m1_valid          (m1_valid),
    .m1_kind           (m1_kind),
    .m1_index          (m1_index),
    .m1_ack            (m1_ack),
    .m1_record         (m1_record),
    .m1_stale          (m1_stale),
    .m1_initial        (m1_initial),
    .m1_tag            (m1_tag),
    .m1_forward        (1'b0),
    .m1_forwarded      (capture_forward),
    .holdoff_forward   ({checked_resent, checked_stamp}),
    .m1_state_read     (state_capture),
    .m1_sack_read      ({sack_high_capture, sack_low_capture}),
    .m1_sack_copy      ({sack_high_copy, sack_low_copy}),
    .m1_records        (record_capture),
    .m1_slot_old_ack   (slot_old_ack),
    .m1_slot_received_ack (slot_received_ack),
    .m2_valid          (m2_valid),
    .m2_kind           (m2_kind),
    .m2_index          (m2_index),
    .m2_tag            (m2_tag),
    .m2_state          (m2_state),
    .m2_sack           (m2_sack),
    .m2_write_state    (m2_write_state),
    .m2_write_sack     (m2_write_sack),
    .m2_write_record   (m2_write_record),
    .m2_slot           (m2_slot),
    .m2_record         (m2_record),
    .m2_append_wait    (m2_append_wait),
    .m2_hole_found     (m2_hole_found),
    .m2_hole_start     (m2_hole_start),
    .m2_release        (m2_release),
    .m2_append_release (m2_append_release),
    .m2_respond        (m2_respond),
    .m2_event          (m2_event),
    .m2_invalid_count  (m2_invalid_count),
    .m2_next_state     (m2_next_state),
    .m2_next_sack      (m2_next_sack)
  );

  // Keep the old tail and the command IDs for the completions
  logic [2:0]                  old_tail;
  logic [RING_SLOTS-1:0][15:0] release_id;
  logic                        release_id_clk;
  logic                        merge_ack;

  assign merge_ack = merge_valid && (merge_kind == OPERATION_ACK);

  always_ff @(posedge clk) begin
    if (m1_valid) begin
      old_tail <= state_capture.tail;
    end
  end

  rte_clock_gate u_release_id_gate (
    .clk         (clk),
    .enable      (merge_ack),
    .test_enable (scan_en),
    .gated_clk   (release_id_clk)
  );

  always_ff @(posedge release_id_clk) begin
    for (int slot = 0; slot < RING_SLOTS; slot++) begin
      release_id[slot] <= record_capture[slot].command_id;
    end
  end

  // Search buffers, loaded from the capture register in merge 2
  logic [1:0]                    load_buffer;
  record_t [1:0][RING_SLOTS-1:0] buffer_record;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_search_buffer
    for (genvar slot = 0; slot < RING_SLOTS; slot++) begin : g_slot
      logic    gated_clk;
      record_t stored;

      rte_clock_gate u_gate (
        .clk         (clk),
        .enable      (load_buffer[buffer]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= record_capture[slot];
      end

      assign buffer_record[buffer][slot] = stored;
    end
  end

  // Hole search
  logic       hole_valid;
  logic       result_valid;
  logic       result_ready;
  resend_t    result;
  logic [7:0] hole_entered;
  logic [7:0] hole_searched;
  logic       resent;
  logic       no_record;
  logic [7:0] no_record_index;

  assign hole_valid = m2_valid && (m2_kind == OPERATION_ACK);

  rte_hole_search #(
    .SLICE_INDEX (SLICE_INDEX)
  ) u_search (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .merge_ack       (merge_ack),
    .load_buffer     (load_buffer),
    .freeze          (freeze),
    .frozen          (frozen),
    .buffer_record   (buffer_record),
    .capture_record  (record_capture),
    .check_valid     (m2_valid),
    .hole_valid      (hole_valid),
    .hole_found      (m2_hole_found),
    .hole_start      (m2_hole_start),
    .hole_tail       (m2_state.tail),
    .hole_used       (m2_state.used),
    .hole_index      (m2_index),
    .hole_resent     (m2_state.resent),
    .hole_stamp      (m2_state.stamp),
    .holdoff         (holdoff),
    .time_now        (time_now),
    .entered         (hole_entered),
    .checked_resent  (checked_resent),
    .checked_stamp   (checked_stamp),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result          (result),
    .searched        (hole_searched),
    .resent          (resent),
    .no_record       (no_record),
    .no_record_index (no_record_index)
  );

  // Slice resend queue of two
  rte_skid #(
    .WIDTH ($bits(resend_t))
  ) u_resend_queue (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (result_valid),
    .in_ready  (result_ready),
    .in_data   (result),
    .out_valid (resend_valid),
    .out_ready (resend_ready),
    .out_data  (resend)
  );

  // Fence counters. At most a few dozen holes or resends are ever in flight,
  // so the counters compare modulo their width.
  logic [7:0] hole_entered_next;
  logic [7:0] resend_pushed;
  logic [7:0] resend_finished;
  logic [2:0] new_holes;

  always_comb begin
    new_holes = '0;
    for (int hole = 0; hole < SACK_BLOCKS; hole++) begin
      new_holes = new_holes + 3'(m2_hole_found[hole]);
    end
  end

  assign hole_entered_next = hole_entered + (hole_valid ? 8'(new_holes) : 8'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      hole_entered    <= '0;
      resend_pushed   <= '0;
      resend_finished <= '0;
    end else begin
      hole_entered    <= hole_entered_next;
      resend_pushed   <= resend_pushed + 8'(resent);
      resend_finished <= resend_finished + 8'(resend_done);
    end
  end

  // Advance a fence by the counters. Each step passes once and stays passed,
  // because a count can run half its range further while the word waits for
  // the South port. The resend mark is taken in the cycle in which the search
  // has finished the entry's last hole, so that it counts resends and never
  // lets a finished hole stand in for one.
  function automatic fence_t fence_step(input fence_t fence, input logic [7:0] holes, input logic [7:0] pushed,
                                        input logic [7:0] finished);
    fence_t next;

    next = fence;
    if (!fence.holes_passed && (8'(holes - fence.hole_mark) < 8'd128)) begin
      next.holes_passed = 1'b1;
      next.resend_mark  = pushed;
    end

    if (next.holes_passed && (8'(finished - next.resend_mark) < 8'd128)) begin
      next.resends_passed = 1'b1;
    end
    return next;
  endfunction

  // Completion queue
  logic                                  completion_push;
  logic                                  completion_push_ready;
  logic                                  completion_stored;
  logic                                  completion_pop;
  completion_entry_t                     completion_in;
  completion_entry_t                     completion_head;
  logic                                  queue_stored;
  logic                                  head_load;
  completion_entry_t                     queue_head;
  logic [$clog2(COMPLETION_DEPTH+1)-1:0] completion_count;

  assign completion_push = m2_valid && ((m2_release != '0) || m2_append_release || m2_respond);

  always_comb begin
    completion_in       = '0;
    completion_in.index = m2_index;
    if (m2_respond) begin
      completion_in.response = 1'b1;
      completion_in.mask     = RING_SLOTS'(1);
      completion_in.id[0]    = {8'd0, m2_tag};
    end else if (m2_append_release) begin
      completion_in.mask  = RING_SLOTS'(1);
      completion_in.id[0] = append_command_id;
    end else begin
      for (int step = 0; step < RING_SLOTS; step++) begin
        completion_in.mask[step] = m2_release[old_tail + 3'(step)];
        completion_in.id[step]   = release_id[old_tail + 3'(step)];
      end
    end
  end

  rte_fifo #(
    .WIDTH ($bits(completion_entry_t)),
    .DEPTH (COMPLETION_DEPTH)
  ) u_completion_queue (
    .clk        (clk),
    .reset      (reset),
    .push_valid (completion_push),
    .push_ready (completion_push_ready),
    .push_data  (completion_in),
    .pop_valid  (queue_stored),
    .pop_ready  (head_load),
    .pop_data   (queue_head),
    .count      (completion_count)
  );

  // Keep each entry's fence beside the queue, moved with the queue's own push
  // and pop.
  logic                                     completion_accept;
  logic [FENCE_POINTER_BITS-1:0]            fence_write;
  logic [FENCE_POINTER_BITS-1:0]            fence_read;
  fence_t                                   fence_in;
  fence_t [COMPLETION_DEPTH-1:0]            fence_entry;
  fence_t                                   fence_oldest;
  fence_t                                   head_fence;

  assign completion_accept = completion_push && completion_push_ready;

  // Start the fence of a new entry
  always_comb begin
    fence_in                = '0;
    fence_in.hole_mark      = hole_entered_next;
  end

  // Advance the fence pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      fence_write <= '0;
      fence_read  <= '0;
    end else begin
      if (completion_accept) begin
        fence_write <= (fence_write == FENCE_POINTER_BITS'(COMPLETION_DEPTH - 1)) ? '0 : fence_write + 1'b1;
      end
      if (head_load) begin
        fence_read <= (fence_read == FENCE_POINTER_BITS'(COMPLETION_DEPTH - 1)) ? '0 : fence_read + 1'b1;
      end
    end
  end

  // Store or advance each waiting fence
  always_ff @(posedge clk) begin
    for (int index = 0; index < COMPLETION_DEPTH; index++) begin
      if (completion_accept && (fence_write == FENCE_POINTER_BITS'(index))) begin
        fence_entry[index] <= fence_in;
      end else begin
        fence_entry[index] <= fence_step(fence_entry[index], hole_searched, resend_pushed, resend_finished);
      end
    end
  end

  // Read the oldest fence
  always_comb begin
    fence_oldest = '0;
    for (int index = 0; index < COMPLETION_DEPTH; index++) begin
      if (fence_read == FENCE_POINTER_BITS'(index)) begin
        fence_oldest = fence_entry[index];
      end
    end
  end

  // Move the oldest entry into a head register, so that the fence and the
  // slot order start from registers and not from the queue's read multiplexer
  logic head_clk;

  assign head_load = queue_stored && (!completion_stored || completion_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      completion_stored <= 1'b0;
    end else if (head_load) begin
      completion_stored <= 1'b1;
    end else if (completion_pop) begin
      completion_stored <= 1'b0;
    end
  end

  rte_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    completion_head <= queue_head;
  end

  // Advance the head's fence, taking the oldest one with the entry
  always_ff @(posedge clk) begin
    head_fence <= fence_step(head_load ? fence_oldest : head_fence, hole_searched, resend_pushed, resend_finished);
  end

  // Send the released slots of the head entry in ring order
  logic [RING_SLOTS-1:0] served;
  logic [RING_SLOTS-1:0] remaining;
  logic [RING_SLOTS-1:0] next_slot;
  logic [15:0]           next_id;
  logic                  fence_clear;

  assign remaining = completion_head.mask & ~served;
  assign next_slot = remaining & (~remaining + 1'b1);

  always_comb begin
    next_id = '0;
    for (int step = 0; step < RING_SLOTS; step++) begin
      next_id = next_id | ({16{next_slot[step]}} & completion_head.id[step]);
    end
  end

  // Hold the head until its fence has passed
  logic      completion_offer;
  logic      completion_taken;
  logic      port_ready;
  cpl_word_t completion_word;

  assign fence_clear      = head_fence.holes_passed && head_fence.resends_passed;
  assign completion_offer = completion_stored && fence_clear;
  assign completion_taken = completion_offer && port_ready;
  assign completion_pop   = completion_taken && (remaining == next_slot);

  always_comb begin
    completion_word            = '0;
    completion_word.status     = STATUS_OK;
    completion_word.id         = next_id;
    completion_word.connection = {2'(SLICE_INDEX), completion_head.index};
    completion_word.kind       = completion_head.response ? CPL_CONFIG : CPL_COMPLETION;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      served <= '0;
    end else if (completion_pop) begin
      served <= '0;
    end else if (completion_taken) begin
      served <= served | next_slot;
    end
  end

  // Register the completion output, so that the fence and the queue read
  // end inside the slice
  rte_skid #(
    .WIDTH ($bits(cpl_word_t))
  ) u_completion_port (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (completion_offer),
    .in_ready  (port_ready),
    .in_data   (completion_word),
    .out_valid (cpl_valid),
    .out_ready (cpl_ready),
    .out_data  (cpl)
  );

  // Hold issue while the completion queue could overflow. An operation confirmed
  // now pushes four cycles later, and the one ahead of it may push before then.
  // The hold is registered a cycle ahead of the confirm, so the operation then
  // in merge 2 counts as a push.
  always_ff @(posedge clk) begin
    if (reset) begin
      operation_hold <= 1'b0;
    end else begin
      operation_hold <= (32'(completion_count) + 32'(completion_push) + 32'(merge_valid)) > (COMPLETION_DEPTH - 2);
    end
  end

  // Check the issue rule against overflow
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) !completion_push || completion_push_ready);

  // Register the events
  // Keep a connection for each source, because the search can report a hole with no
  // record in the same cycle as the merge 2 events of a later operation.
  always_ff @(posedge clk) begin
    if (reset) begin
      event_pulse   <= '0;
      invalid_count <= '0;
    end else begin
      event_pulse   <= (m2_valid ? m2_event : '0) | (COUNTERS'(no_record) << EVENT_NO_RECORD);
      invalid_count <= m2_valid ? m2_invalid_count : '0;
    end
  end

  always_ff @(posedge clk) begin
    event_connection <= {2'(SLICE_INDEX), m2_index};
    hole_connection  <= {2'(SLICE_INDEX), no_record_index};
  end

endmodule
