// Slice operation scheduler

module rte_slice_sched
  import rte_pkg::*;
#(
  parameter int MACROS = 11
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  ack_valid,
  output logic                  ack_ready,
  input  slice_ack_t            ack_op,
  input  logic                  app_valid,
  output logic                  app_ready,
  input  slice_append_t         app_op,
  input  logic [ORDER_BITS-1:0] app_order,
  input  logic                  app_ordered,
  input  logic                  cfg_valid,
  output logic                  cfg_ready,
  input  slice_config_t         cfg_op,
  output logic [ORDER_BITS-1:0] config_issued,
  input  logic                  operation_hold,
  input  logic                  freeze,
  input  logic                  frozen,
  input  logic                  m2_valid,
  input  logic [1:0]            m2_kind,
  input  logic [7:0]            m2_index,
  input  logic                  m2_write_state,
  input  logic                  m2_write_sack,
  input  logic                  m2_write_record,
  input  logic [2:0]            m2_slot,
  input  logic                  m2_append_wait,
  output logic [MACROS-1:0][7:0] memory_address,
  output logic [MACROS-1:0]     memory_read,
  output logic                  write_state,
  output logic                  write_sack,
  output logic [RING_SLOTS-1:0] write_record,
  output logic                  sweeping,
  output logic                  swept,
  output logic                  capture_load,
  output logic                  bypass_state,
  output logic                  bypass_sack,
  output logic                  m1_valid,
  output logic [1:0]            m1_kind,
  output logic [7:0]            m1_index,
  output slice_ack_t            m1_ack,
  output record_t               m1_record,
  output logic                  m1_stale,
  output seq_t                  m1_initial,
  output logic [7:0]            m1_tag,
  output logic                  capture_forward,
  output logic                  merge_valid,
  output logic [1:0]            merge_kind,
  output logic [15:0]           append_command_id
);

  localparam int ACK_WIDTH = $bits(slice_ack_t);
  localparam int APPEND_WIDTH = $bits(slice_append_t);
  localparam int CONFIG_WIDTH = $bits(slice_config_t);
  localparam int PAYLOAD_SPLIT = ACK_WIDTH / 2;
  localparam int PAYLOAD_GROUPS = (ACK_WIDTH + 31) / 32;

  localparam logic [1:0] QUEUE_ACK = 2'd0;
  localparam logic [1:0] QUEUE_APPEND = 2'd1;
  localparam logic [1:0] QUEUE_CONFIG = 2'd2;
  localparam logic [1:0] QUEUE_REPLAY = 2'd3;

  // Turn phase, issue on phase 0 and read on phase 1
  logic phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Reset sweep
  logic [7:0] sweep_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping      <= 1'b1;
      swept         <= 1'b0;
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hFF) begin
        sweeping <= 1'b0;
        swept    <= 1'b1;
      end
    end
  end

  // Operation queues
  logic          ack_stored;
  logic          ack_pop;
  slice_ack_t    ack_queued;
  logic          app_stored;
  logic          app_pop;
  slice_append_t app_queued;
  logic          cfg_stored;
  logic          cfg_pop;
  slice_config_t cfg_queued;
  logic          ack_push_ready;
  logic          app_push_ready;
  logic          cfg_push_ready;


  // Queues of two, as register pairs without a read multiplexer
  rte_skid #(
    .WIDTH (ACK_WIDTH)
  ) u_ack_queue (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (ack_valid && swept),
    .in_ready  (ack_push_ready),
    .in_data   (ack_op),
    .out_valid (ack_stored),
    .out_ready (ack_pop),
    .out_data  (ack_queued)
  );

  rte_skid #(
    .WIDTH (APPEND_WIDTH)
  ) u_append_queue (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (app_valid && swept),
    .in_ready  (app_push_ready),
    .in_data   (app_op),
    .out_valid (app_stored),
    .out_ready (app_pop),
    .out_data  (app_queued)
  );

  rte_skid #(
    .WIDTH (CONFIG_WIDTH)
  ) u_config_queue (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (cfg_valid && swept),
    .in_ready  (cfg_push_ready),
    .in_data   (cfg_op),
    .out_valid (cfg_stored),
    .out_ready (cfg_pop),
    .out_data  (cfg_queued)
  );

  // Register the ready outputs as the queues' own readys after the sweep
  function automatic logic ready_next(logic stored, logic pop, logic take, logic ready);
    return (stored && pop) || !stored || (ready && !take);
  endfunction

  logic swept_next;

  assign swept_next = swept || (sweeping && (sweep_address == 8'hFF));

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_ready <= 1'b0;
      app_ready <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      ack_ready <= swept_next && ready_next(ack_stored, ack_pop, ack_valid && ack_ready, ack_push_ready);
      app_ready <= swept_next && ready_next(app_stored, app_pop, app_valid && app_ready, app_push_ready);
      cfg_ready <= swept_next && ready_next(cfg_stored, cfg_pop, cfg_valid && cfg_ready, cfg_push_ready);
    end
  end

  // Arm the assertions at the first reset, because a random start state breaks them
  bit checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the ready registers against the queues
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) ack_ready == (ack_push_ready && swept));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) app_ready == (app_push_ready && swept));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) cfg_ready == (cfg_push_ready && swept));

  // Queue heads, the port word when a queue is empty. Open and close come from the
  // shared decoder across the die, so they issue only from the queue register.
  logic [7:0] ack_head_index;
  logic [7:0] app_head_index;
  logic [7:0] cfg_head_index;
  logic       ack_head_valid;
  logic       app_head_valid;

  assign ack_head_valid = ack_stored || (ack_valid && swept);
  assign app_head_valid = app_stored || (app_valid && swept);
  assign ack_head_index = ack_stored ? ack_queued.index : ack_op.index;
  assign app_head_index = app_stored ? app_queued.index : app_op.index;
  assign cfg_head_index = cfg_queued.index;

  assign append_command_id = app_queued.record.command_id;

  // Operation registers, loaded when an issue is confirmed
  logic       operation_valid;
  logic [1:0] operation_kind;
  logic [7:0] operation_index;
  logic       operation_forward;

  // Merge 2 tag, the operation one turn older
  logic [7:0] merge_index;

  // Append control
  logic       append_busy;
  logic       append_waiting;
  logic [7:0] waiting_index;

  // Interlock after an append, open or close of the same index
  logic operation_locks;
  logic merge_locks;
  logic ack_locked;
  logic app_locked;
  logic cfg_locked;

  assign operation_locks = operation_valid && (operation_kind != OPERATION_ACK);
  assign merge_locks     = merge_valid && (merge_kind == OPERATION_APPEND);
  assign ack_locked      = (operation_locks && (operation_index == ack_head_index))
                           || (merge_locks && (merge_index == ack_head_index));
  assign app_locked      = (operation_locks && (operation_index == app_head_index))
                           || (merge_locks && (merge_index == app_head_index));
  assign cfg_locked      = (operation_locks && (operation_index == cfg_head_index))
                           || (merge_locks && (merge_index == cfg_head_index));

  // Count the ACKs queued ahead of the newest open or close. The ACK ingress
  // passes words in port order, and a configuration word reaches this queue
  // some cycles after it leaves the ingress, so every ACK accepted before it is
  // queued here by then or has issued. Open and close wait until these have
  // issued, because an older ACK must never reach the connection an open sets up.
  logic       cfg_take;
  logic       cfg_stored_next;
  logic [1:0] ack_count;
  logic [1:0] ack_ahead;
  logic [1:0] ack_ahead_next;
  logic       cfg_free;

  assign cfg_take        = cfg_valid && swept && cfg_push_ready;
  assign cfg_stored_next = (cfg_pop || !cfg_stored) ? (!cfg_push_ready || cfg_take) : 1'b1;
  assign ack_count       = 2'(ack_stored) + 2'(!ack_push_ready);

  always_comb begin
    ack_ahead_next = ack_ahead;
    if (cfg_take) begin
      ack_ahead_next = ack_count - 2'(ack_pop);
    end else if (ack_pop && (ack_ahead != '0)) begin
      ack_ahead_next = ack_ahead - 2'd1;
    end
  end

  // Register the head's issue condition in place of the queue's own valid, so
  // that the lock compare still meets a single register in the issue choice
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_ahead <= '0;
      cfg_free  <= 1'b0;
    end else begin
      ack_ahead <= ack_ahead_next;
      cfg_free  <= cfg_stored_next && (ack_ahead_next == '0);
    end
  end

  // Check the issue register against the queue and the count
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
                   cfg_free == (cfg_stored && (ack_ahead == '0)));

  // Hold each append until this slice has issued every open and close taken at
  // the ACK port before the append was taken at its own, so that an append taken
  // after a close never reaches the connection as it stood before the close.
  // The progress of the spare is kept here beside the queue, and the port word
  // brings its own from the West edge.
  logic                  push_ordered;
  logic                  head_ordered;
  logic                  spare_ordered;
  logic [ORDER_BITS-1:0] head_order;
  logic [ORDER_BITS-1:0] spare_order;
  logic                  app_head_ordered;

  assign push_ordered = app_ordered || order_reached(config_issued, app_order);

  always_ff @(posedge clk) begin
    if (!app_stored || app_pop) begin
      head_order   <= app_push_ready ? app_order : spare_order;
      head_ordered <= app_push_ready ? push_ordered : (spare_ordered || order_reached(config_issued, spare_order));
    end else begin
      head_ordered <= head_ordered || order_reached(config_issued, head_order);
    end
    if (app_push_ready) begin
      spare_order   <= app_order;
      spare_ordered <= push_ordered;
    end else begin
      spare_ordered <= spare_ordered || order_reached(config_issued, spare_order);
    end
  end

  assign app_head_ordered = app_stored ? head_ordered : app_ordered;

  // Find the queues that can issue
  logic ack_eligible;
  logic app_eligible;
  logic cfg_eligible;

  assign ack_eligible = ack_head_valid && !ack_locked;
  assign app_eligible = app_head_valid && app_head_ordered && !append_busy && !append_waiting && !app_locked;
  assign cfg_eligible = cfg_free && !cfg_locked;

  // Pick a queue in turn after the last one served, a cancelled operation first
  logic       replay;
  logic [1:0] last_queue;
  logic       issue;
  logic [1:0] issue_choice;
  logic [7:0] issue_choice_index;

  always_comb begin
    issue        = 1'b0;
    issue_choice = QUEUE_ACK;
    case (last_queue)
      QUEUE_ACK: begin
        if (app_eligible) begin
          issue        = 1'b1;
          issue_choice = QUEUE_APPEND;
        end else if (cfg_eligible) begin
          issue        = 1'b1;
          issue_choice = QUEUE_CONFIG;
        end else if (ack_eligible) begin
          issue        = 1'b1;
          issue_choice = QUEUE_ACK;
        end
      end
      QUEUE_APPEND: begin
        if (cfg_eligible) begin
          issue        = 1'b1;
          issue_choice = QUEUE_CONFIG;
        end else if (ack_eligible) begin
          issue        = 1'b1;
          issue_choice = QUEUE_ACK;
        end else if (app_eligible) begin
          issue        = 1'b1;
          issue_choice = QUEUE_APPEND;
        end
      end
      default: begin
        if (ack_eligible) begin
          issue        = 1'b1;
          issue_choice = QUEUE_ACK;
        end else if (app_eligible) begin
          issue        = 1'b1;
          issue_choice = QUEUE_APPEND;
        end else if (cfg_eligible) begin
          issue        = 1'b1;
          issue_choice = QUEUE_CONFIG;
        end
      end
    endcase
    if (replay) begin
      issue        = 1'b1;
      issue_choice = QUEUE_REPLAY;
    end
    issue = issue && swept && !phase && !freeze && !frozen;
  end

  always_comb begin
    case (issue_choice)
      QUEUE_APPEND:  issue_choice_index = app_head_index;
      QUEUE_CONFIG:  issue_choice_index = cfg_head_index;
      QUEUE_REPLAY:  issue_choice_index = operation_index;
      default:       issue_choice_index = ack_head_index;
    endcase
  end

  // Mark the appends of the index of an issued open or close, in both queue
  // entries and in the word pushed this cycle. The queue is a plain rte_skid,
  // so the marks taken while a word waits and the spare's index are kept here.
  logic       slice_mark;
  logic       push_marked;
  logic       head_marked;
  logic       spare_marked;
  logic [7:0] spare_index;

  assign slice_mark  = issue && (issue_choice == QUEUE_CONFIG);
  assign push_marked = slice_mark && (app_op.index == cfg_head_index);

  always_ff @(posedge clk) begin
    if (!app_stored || app_pop) begin
      head_marked <= app_push_ready ? push_marked
                                    : (spare_marked || (slice_mark && (spare_index == cfg_head_index)));
    end else begin
      head_marked <= head_marked || (slice_mark && (app_queued.index == cfg_head_index));
    end
    if (app_push_ready) begin
      spare_marked <= push_marked;
      spare_index  <= app_op.index;
    end else begin
      spare_marked <= spare_marked || (slice_mark && (spare_index == cfg_head_index));
    end
  end

  // Add the marks to the head's own
  slice_append_t app_marked;

  always_comb begin
    app_marked       = app_queued;
    app_marked.stale = app_queued.stale || head_marked;
  end

  // Issue register, the read turn
  logic                           issue_valid;
  logic [1:0]                     issue_queue;
  logic [PAYLOAD_GROUPS-1:0][1:0] payload_choice;
  logic [7:0]                     issue_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      last_queue  <= QUEUE_ACK;
    end else begin
      issue_valid <= issue;
      if (issue && (issue_choice != QUEUE_REPLAY)) begin
        last_queue <= issue_choice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!phase) begin
      issue_queue    <= issue_choice;
      payload_choice <= {PAYLOAD_GROUPS{issue_choice}};
      issue_index    <= issue_choice_index;
    end
  end

  // Confirm the issue or leave the operation at its queue head
  logic confirm;

  assign confirm = issue_valid && !operation_hold;
  assign ack_pop = confirm && (issue_queue == QUEUE_ACK);
  assign cfg_pop = confirm && (issue_queue == QUEUE_CONFIG);

  // Count the opens and closes issued
  always_ff @(posedge clk) begin
    if (reset) begin
      config_issued <= '0;
    end else if (cfg_pop) begin
      config_issued <= config_issued + 1'b1;
    end
  end

  // Cancel the operation whose read data cannot be captured, and replay it from
  // the operation registers once the search has taken the held records
  always_ff @(posedge clk) begin
    if (reset) begin
      replay <= 1'b0;
    end else if (!phase && freeze && operation_valid) begin
      replay <= 1'b1;
    end else if (confirm && (issue_queue == QUEUE_REPLAY)) begin
      replay <= 1'b0;
    end
  end

  // Remove an append only once merge 2 has stored or dropped it
  logic append_done;

  assign append_done = m2_valid && (m2_kind == OPERATION_APPEND);
  assign app_pop     = append_done && !m2_append_wait;

  always_ff @(posedge clk) begin
    if (reset) begin
      append_busy    <= 1'b0;
      append_waiting <= 1'b0;
    end else begin
      if (confirm && (issue_queue == QUEUE_APPEND)) begin
        append_busy <= 1'b1;
      end else if (append_done) begin
        append_busy <= 1'b0;
      end
      if (append_done && m2_append_wait) begin
        append_waiting <= 1'b1;
      end else if (m2_valid && (m2_kind != OPERATION_APPEND) && (m2_index == waiting_index)) begin
        append_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (append_done && m2_append_wait) begin
      waiting_index <= m2_index;
    end
  end

  // Load the operation registers on the read turn
  logic [ACK_WIDTH-1:0]               payload_next;
  logic [ACK_WIDTH-1:0]               payload;
  logic [PAYLOAD_SPLIT-1:0]           payload_low;
  logic [ACK_WIDTH-PAYLOAD_SPLIT-1:0] payload_high;
  logic [1:0]                         kind_next;
  logic [ACK_WIDTH-1:0]               append_payload;
  logic [ACK_WIDTH-1:0]               config_payload;

  always_comb begin
    case (issue_queue)
      QUEUE_APPEND: kind_next = OPERATION_APPEND;
      QUEUE_CONFIG: kind_next = cfg_queued.close ? OPERATION_CLOSE : OPERATION_OPEN;
      QUEUE_REPLAY: kind_next = operation_kind;
      default:      kind_next = OPERATION_ACK;
    endcase
  end

  // Select the payload with one copy of the queue choice per 32 bits, because
  // a single choice register would drive about 300 multiplexers
  assign append_payload = ACK_WIDTH'(app_marked);
  assign config_payload = ACK_WIDTH'(cfg_queued);

  for (genvar group = 0; group < PAYLOAD_GROUPS; group++) begin : g_payload_select
    localparam int LOW = 32 * group;
    localparam int HIGH = (32 * group + 31 < ACK_WIDTH) ? 32 * group + 31 : ACK_WIDTH - 1;

    always_comb begin
      case (payload_choice[group])
        QUEUE_APPEND: payload_next[HIGH:LOW] = append_payload[HIGH:LOW];
        QUEUE_CONFIG: payload_next[HIGH:LOW] = config_payload[HIGH:LOW];
        default:      payload_next[HIGH:LOW] = ack_queued[HIGH:LOW];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operation_valid <= 1'b0;
    end else if (phase) begin
      operation_valid <= confirm;
    end else if (freeze) begin
      operation_valid <= 1'b0;
    end
  end

  // Forward from an ACK of the same index one turn older. The operation
  // registers still hold that ACK in the read cycle, so the test starts from
  // registers and not from the queue heads.
  logic operation_forwards;

  assign operation_forwards = operation_valid && (operation_kind == OPERATION_ACK);

  always_ff @(posedge clk) begin
    if (confirm) begin
      operation_kind    <= kind_next;
      operation_index   <= issue_index;
      operation_forward <= (issue_queue != QUEUE_REPLAY) && operation_forwards && (operation_index == issue_index);
    end
  end

  // Gate the payload register in two halves
  logic payload_low_clk;
  logic payload_high_clk;

  rte_clock_gate u_payload_low_gate (
    .clk         (clk),
    .enable      (confirm && (issue_queue != QUEUE_REPLAY)),
    .test_enable (scan_en),
    .gated_clk   (payload_low_clk)
  );

  rte_clock_gate u_payload_high_gate (
    .clk         (clk),
    .enable      (confirm && (issue_queue == QUEUE_ACK)),
    .test_enable (scan_en),
    .gated_clk   (payload_high_clk)
  );

  always_ff @(posedge payload_low_clk) begin
    payload_low <= payload_next[PAYLOAD_SPLIT-1:0];
  end

  always_ff @(posedge payload_high_clk) begin
    payload_high <= payload_next[ACK_WIDTH-1:PAYLOAD_SPLIT];
  end

  assign payload = {payload_high, payload_low};

  // Drive merge 1 once per turn
  /* verilator lint_off UNUSEDSIGNAL */
  slice_append_t payload_append;
  slice_config_t payload_config;
  /* verilator lint_on UNUSEDSIGNAL */

  assign payload_append = payload[APPEND_WIDTH-1:0];
  assign payload_config = payload[CONFIG_WIDTH-1:0];

  assign m1_valid   = operation_valid && phase;
  assign m1_kind    = operation_kind;
  assign m1_index   = operation_index;
  assign capture_forward = operation_forward;
  assign m1_ack     = payload;
  assign m1_record  = payload_append.record;
  assign m1_stale   = payload_append.stale;
  assign m1_initial = payload_config.initial_sequence;
  assign m1_tag     = payload_config.tag;

  // Tag the operation in merge 2 for one cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= m1_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_kind  <= operation_kind;
    merge_index <= operation_index;
  end

  // Drive the memory ports, reads on phase 1 and writes on phase 0, with
  // one copy of the address and read enable beside each macro
  always_ff @(posedge clk) begin
    if (reset) begin
      memory_read  <= '0;
      write_state  <= 1'b0;
      write_sack   <= 1'b0;
      write_record <= '0;
    end else if (sweeping) begin
      memory_read  <= '0;
      write_state  <= 1'b1;
      write_sack   <= 1'b1;
      write_record <= '1;
    end else if (!phase) begin
      memory_read  <= {MACROS{issue}};
      write_state  <= 1'b0;
      write_sack   <= 1'b0;
      write_record <= '0;
    end else begin
      memory_read  <= '0;
      write_state  <= m2_valid && m2_write_state;
      write_sack   <= m2_valid && m2_write_sack;
      for (int slot = 0; slot < RING_SLOTS; slot++) begin
        write_record[slot] <= m2_valid && m2_write_record && (m2_slot == 3'(slot));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping) begin
      memory_address <= {MACROS{sweep_address}};
    end else if (!phase) begin
      memory_address <= {MACROS{issue_choice_index}};
    end else begin
      memory_address <= {MACROS{m2_index}};
    end
  end

  // Take the pending write-back in place of read data of the same index.
  // The operation two turns older writes in the cycle after this read, so the
  // memory cannot return its state yet.
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_load <= 1'b0;
    end else begin
      capture_load <= confirm;
    end
  end

  always_ff @(posedge clk) begin
    bypass_state <= m2_valid && m2_write_state && (m2_index == issue_index);
    bypass_sack  <= m2_valid && m2_write_sack && (m2_index == issue_index);
  end

endmodule
