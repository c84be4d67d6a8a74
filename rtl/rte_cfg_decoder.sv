// Configuration registers and counters

module rte_cfg_decoder
  import rte_pkg::*;
#(
  parameter int NUM_SLICES = 4
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  cfg_valid,
  output logic                                  cfg_ready,
  input  config_word_t                          cfg_word,
  output logic [NUM_SLICES-1:0]                 slice_valid,
  input  logic [NUM_SLICES-1:0]                 slice_ready,
  output slice_config_t                         slice_op,
  output logic                                  rsp_valid,
  input  logic                                  rsp_ready,
  output cpl_word_t                             rsp,
  input  logic [NUM_SLICES-1:0][COUNTERS-1:0]   slice_event_pulse,
  input  logic [NUM_SLICES-1:0][9:0]            slice_event_connection,
  input  logic [NUM_SLICES-1:0][2:0]            slice_invalid_count,
  input  logic [NUM_SLICES-1:0][9:0]            slice_hole_connection,
  input  logic                                  ack_drop_pulse,
  input  logic [9:0]                            ack_drop_connection,
  input  logic                                  app_drop_pulse,
  input  logic [9:0]                            app_drop_connection,
  input  logic                                  tag_drop_pulse,
  input  logic [4:0]                            outstanding,
  output logic [HOLDOFF_BITS-1:0]               holdoff,
  output logic [STAMP_BITS-1:0]                 time_now
);

  // Opcode up to initial sequence
  localparam int WORD_BITS = 94;
  localparam int REPORTS = EVENT_COVERED_APPEND;

  logic                  head_valid;
  logic                  head_pop;
  logic [WORD_BITS-1:0]  head_bits;
  config_word_t          head;
  logic [1:0]            unused_queue_count;
  logic                  unused_bits;
  logic [NUM_SLICES-1:0] head_target;
  logic                  to_slice;
  logic                  forward_free;
  logic                  response_free;
  logic                  send_slice;
  logic                  send_config;
  logic                  send_error;
  cpl_word_t             config_response;
  cpl_word_t             error_response;
  logic [31:0]           read_value;
  logic                  address_known;
  logic                  address_writable;
  logic [4:0]            outstanding_held;

  logic [NUM_SLICES-1:0][COUNTERS-1:0] slice_pulse_held;
  logic [NUM_SLICES-1:0][9:0]          slice_connection_held;
  logic [NUM_SLICES-1:0][2:0]          slice_invalid_held;
  logic [NUM_SLICES-1:0][9:0]          slice_hole_held;
  logic                                ack_drop_held;
  logic [9:0]                          ack_connection_held;
  logic                                app_drop_held;
  logic [9:0]                          app_connection_held;
  logic                                tag_drop_held;

  logic [15:0]         counter [COUNTERS];
  logic [16:0]         counter_sum [COUNTERS];
  logic [15:0]         counter_next [COUNTERS];
  logic [2:0]          pulses [COUNTERS];
  logic [4:0]          increment [COUNTERS];
  logic [9:0]          event_connection [COUNTERS];
  logic [COUNTERS-1:0] clear;
  logic [REPORTS-1:0]  arm;
  logic [REPORTS-1:0]  pending;
  logic [REPORTS-1:0]  sent;
  logic [9:0]          pending_connection [REPORTS];

  // Queue two words
  rte_fifo #(
    .WIDTH (WORD_BITS),
    .DEPTH (2)
  ) u_queue (
    .clk        (clk),
    .reset      (reset),
    .push_valid (cfg_valid),
    .push_ready (cfg_ready),
    .push_data  (cfg_word[WORD_BITS:1]),
    .pop_valid  (head_valid),
    .pop_ready  (head_pop),
    .pop_data   (head_bits),
    .count      (unused_queue_count)
  );

  assign head = config_word_t'({209'd0, head_bits, KIND_CONFIG});
  assign unused_bits = ^{cfg_word.reserved, cfg_word.kind, head.reserved, head.kind};

  // Decode the head word
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      head_target[s] = (head.connection[9:8] == 2'(s));
    end
  end

  assign to_slice = ((head.opcode == OP_OPEN) || (head.opcode == OP_CLOSE)) && (|head_target);
  assign forward_free = !(|slice_valid) || (|(slice_valid & slice_ready));
  assign response_free = !rsp_valid || rsp_ready;

  // Send error words ahead of responses
  // At most six reports wait until a write arms one again, so responses are never starved.
  assign send_error = response_free && (|pending);
  assign send_config = response_free && !(|pending) && head_valid && !to_slice;
  assign send_slice = forward_free && head_valid && to_slice;
  assign head_pop = send_config || send_slice;

  // Forward open and close to the slice
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_valid <= '0;
    end else if (send_slice) begin
      slice_valid <= head_target;
    end else begin
      slice_valid <= slice_valid & ~slice_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (send_slice) begin
      slice_op.initial_sequence <= head.initial_sequence;
      slice_op.tag              <= head.tag;
      slice_op.close            <= (head.opcode == OP_CLOSE);
      slice_op.index            <= head.connection[7:0];
    end
  end

  // Read the addressed register
  always_comb begin
    read_value = '0;
    address_known = 1'b1;
    address_writable = 1'b1;
    case (head.address)
      REG_ID: begin
        read_value = {ID_CODE, 8'(NUM_SLICES)};
        address_writable = 1'b0;
      end
      REG_HOLDOFF: begin
        read_value = {{(32 - HOLDOFF_BITS){1'b0}}, holdoff};
      end
      REG_STATUS: begin
        read_value = {19'd0, outstanding_held, 8'd0};
        address_writable = 1'b0;
      end
      REG_DROP_CONNECTION: read_value = {16'd0, counter[EVENT_CONNECTION]};
      REG_DROP_CLOSED_ACK: read_value = {16'd0, counter[EVENT_CLOSED_ACK]};
      REG_DROP_INVALID_SACK: read_value = {16'd0, counter[EVENT_INVALID_SACK]};
      REG_DROP_CLOSED_APPEND: read_value = {16'd0, counter[EVENT_CLOSED_APPEND]};
      REG_DROP_NO_RECORD: read_value = {16'd0, counter[EVENT_NO_RECORD]};
      REG_DROP_DMA_TAG: read_value = {16'd0, counter[EVENT_DMA_TAG]};
      REG_COVERED_APPEND: read_value = {16'd0, counter[EVENT_COVERED_APPEND]};
      default: begin
        address_known = 1'b0;
        address_writable = 1'b0;
      end
    endcase
  end

  // Form the configuration response
  always_comb begin
    config_response = '0;
    config_response.kind = CPL_CONFIG;
    config_response.id = {8'd0, head.tag};
    case (head.opcode)
      OP_READ: begin
        if (address_known) begin
          config_response.read_data = read_value;
        end else begin
          config_response.status = STATUS_BAD_ADDRESS;
        end
      end
      OP_WRITE: begin
        if (!address_writable) begin
          config_response.status = STATUS_BAD_ADDRESS;
        end
      end
      OP_OPEN, OP_CLOSE: begin
        config_response.connection = head.connection;
        config_response.status = STATUS_BAD_CONNECTION;
      end
      default: begin
        config_response.status = STATUS_BAD_OPCODE;
      end
    endcase
  end

  // Pick the lowest pending error
  always_comb begin
    sent = '0;
    error_response = '0;
    error_response.kind = CPL_ERROR;
    for (int c = REPORTS - 1; c >= 0; c--) begin
      if (pending[c]) begin
        sent = '0;
        sent[c] = send_error;
        error_response.connection = pending_connection[c];
        error_response.id = {8'd0, REG_DROP_CONNECTION + 8'(c)};
      end
    end
  end

  // Register the South port word
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else if (send_error || send_config) begin
      rsp_valid <= 1'b1;
    end else if (rsp_ready) begin
      rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_error) begin
      rsp <= error_response;
    end else if (send_config) begin
      rsp <= config_response;
    end
  end

  // Write the repeat hold-off
  always_ff @(posedge clk) begin
    if (reset) begin
      holdoff <= HOLDOFF_RESET;
    end else if (send_config && (head.opcode == OP_WRITE) && (head.address == REG_HOLDOFF)) begin
      holdoff <= head.write_data[HOLDOFF_BITS-1:0];
    end
  end

  // Count the hold-off time base
  logic [TICK_SHIFT-1:0] tick_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count <= '0;
      time_now   <= '0;
    end else begin
      tick_count <= tick_count + 1'b1;
      if (tick_count == '1) begin
        time_now <= time_now + 1'b1;
      end
    end
  end

  // Register the event inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_pulse_held   <= '0;
      slice_invalid_held <= '0;
      ack_drop_held      <= 1'b0;
      app_drop_held      <= 1'b0;
      tag_drop_held      <= 1'b0;
    end else begin
      slice_pulse_held   <= slice_event_pulse;
      slice_invalid_held <= slice_invalid_count;
      ack_drop_held      <= ack_drop_pulse;
      app_drop_held      <= app_drop_pulse;
      tag_drop_held      <= tag_drop_pulse;
    end
  end

  always_ff @(posedge clk) begin
    slice_connection_held <= slice_event_connection;
    slice_hole_held       <= slice_hole_connection;
    ack_connection_held   <= ack_drop_connection;
    app_connection_held   <= app_drop_connection;
    outstanding_held      <= outstanding;
  end

  // Sum the events of each counter
  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      pulses[c] = '0;
      event_connection[c] = '0;
      for (int s = NUM_SLICES - 1; s >= 0; s--) begin
        if (slice_pulse_held[s][c]) begin
          pulses[c] = pulses[c] + 3'd1;
          event_connection[c] = (c == EVENT_NO_RECORD) ? slice_hole_held[s]
                                                       : slice_connection_held[s];
        end
      end
    end

    if (app_drop_held) begin
      pulses[EVENT_CONNECTION] = pulses[EVENT_CONNECTION] + 3'd1;
      event_connection[EVENT_CONNECTION] = app_connection_held;
    end
    if (ack_drop_held) begin
      pulses[EVENT_CONNECTION] = pulses[EVENT_CONNECTION] + 3'd1;
      event_connection[EVENT_CONNECTION] = ack_connection_held;
    end
    if (tag_drop_held) begin
      pulses[EVENT_DMA_TAG] = pulses[EVENT_DMA_TAG] + 3'd1;
    end
    event_connection[EVENT_DMA_TAG] = '0;

    for (int c = 0; c < COUNTERS; c++) begin
      increment[c] = 5'(pulses[c]);
    end

    // Add every invalid block, up to five for each slice
    increment[EVENT_INVALID_SACK] = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      increment[EVENT_INVALID_SACK] = increment[EVENT_INVALID_SACK] + 5'(slice_invalid_held[s]);
    end
  end

  // Clear a counter on its write
  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      clear[c] = send_config && (head.opcode == OP_WRITE)
                 && (head.address == REG_DROP_CONNECTION + 8'(c));
    end
  end

  // Count with saturation
  // Apply the clear as the last select, because it arrives late from the queue head.
  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      counter_sum[c] = {1'b0, counter[c]} + 17'(increment[c]);
      counter_next[c] = counter_sum[c][16] ? 16'hFFFF : counter_sum[c][15:0];
      if (clear[c]) begin
        counter_next[c] = 16'(increment[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (reset) begin
        counter[c] <= '0;
      end else begin
        counter[c] <= counter_next[c];
      end
    end
  end

  // Arm a report when a counter leaves zero
  always_comb begin
    for (int c = 0; c < REPORTS; c++) begin
      arm[c] = (clear[c] || (counter[c] == 16'd0)) && (increment[c] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~sent) | arm;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < REPORTS; c++) begin
      if (arm[c]) begin
        pending_connection[c] <= event_connection[c];
      end
    end
  end

endmodule
