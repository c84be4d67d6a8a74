// Resend builder

module rte_resend_builder
  import rte_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int NUM_SLICES = 4
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic       req_valid,
  output logic       req_ready,
  input  resend_t    req,
  output logic       dreq_valid,
  input  logic       dreq_ready,
  output dreq_word_t dreq,
  input  logic       drsp_valid,
  output logic       drsp_ready,
  // The beat's position fields repeat what the fetch's metadata gives, so only tag and data are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  drsp_word_t drsp,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic       seg_valid,
  input  logic       seg_ready,
  output seg_word_t  seg,
  output logic       tag_drop_pulse,
  output logic [4:0] outstanding
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;
  localparam logic [31:0] CRC_INITIAL = 32'hFFFFFFFF;

  // Fields of one fetch that the data path needs
  typedef struct packed {
    logic [7:0]  tag;
    logic [9:0]  connection;
    logic [15:0] command_id;
    logic [7:0]  header_length;
    logic        header_digest;
    logic        data_digest;
    logic [23:0] length;
    logic [4:0]  offset;
    logic        single;
  } fetch_t;

  // Segment fields that travel with a beat
  typedef struct packed {
    logic [15:0] command_id;
    logic        last;
    logic        first;
    logic [5:0]  byte_count;
    seq_t        first_sequence;
    logic [9:0]  connection;
  } beat_info_t;

  // Digest steps of a beat
  typedef struct packed {
    logic       header_valid;
    logic       header_start;
    logic       header_end;
    logic       header_patch;
    logic [5:0] header_position;
    logic       data_valid;
    logic       data_start;
    logic       data_end;
    logic       data_patch;
    logic [5:0] data_position;
  } beat_digest_t;

  typedef logic [31:0][31:0] state_matrix_t;

  // Build the matrix that moves a CRC state over 32 zero bytes
  function automatic state_matrix_t advance_matrix();
    state_matrix_t matrix;
    logic [31:0]   column;
    matrix = '0;
    column = POLYNOMIAL;
    for (int bit_index = 255; bit_index >= 0; bit_index--) begin
      if (bit_index < 32) begin
        for (int row = 0; row < 32; row++) begin
          matrix[row][bit_index] = column[row];
        end
      end
      column = column[0] ? ((column >> 1) ^ POLYNOMIAL) : (column >> 1);
    end
    return matrix;
  endfunction

  localparam state_matrix_t ADVANCE = advance_matrix();

  function automatic logic [31:0] advance_beat(input logic [31:0] state);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) begin
      result[row] = ^(state & ADVANCE[row]);
    end
    return result;
  endfunction

  // Patch the four bytes of a digest field
  function automatic logic [255:0] patch_field(input logic [255:0] data, input logic [5:0] position,
                                               input logic [31:0] digest);
    logic [255:0] result;
    logic [1:0]   lane;
    result = data;
    for (int index = 0; index < 32; index++) begin
      lane = 2'(index + 3 - int'(position));
      if ((index <= int'(position)) && (index + 3 >= int'(position))) begin
        result[8*index +: 8] = digest[8*lane +: 8];
      end
    end
    return result;
  endfunction

  logic         advance;
  logic         accept;
  logic         request_sent;
  logic         request_clk;
  logic [7:0]   next_tag;
  logic [43:0]  request_handle;
  logic [23:0]  request_length;
  logic [7:0]   request_tag;

  fetch_t       entry [FETCH_WINDOW];
  seq_t         entry_start [FETCH_WINDOW];
  fetch_t       incoming;
  fetch_t       current;
  logic         current_valid;
  logic         current_clk;
  logic         load;
  logic [3:0]   write_pointer;
  logic [FETCH_WINDOW-1:0] load_slot;
  fetch_t       head;
  seq_t         head_start;
  logic [4:0]   fetch_count;
  logic [4:0]   waiting;

  logic         tag_match;
  logic         no_fetch;
  logic         take;
  logic         tail_step;
  logic         emit;
  logic         from_previous;
  logic         last_dma;
  logic         tail_next;
  logic         finish;
  logic         started;
  logic         tail_pending;
  logic [23:0]  remaining;
  seq_t         next_sequence;
  logic [3:0]   beat_index;
  logic         progress_clk;
  logic [255:0] previous_dma;
  logic         previous_dma_clk;

  logic         aligned;
  logic         last_segment;
  logic         single_beat;
  logic         ends_here;
  logic [5:0]   byte_count;
  logic [255:0] funnel_low;
  logic [255:0] funnel;
  logic [255:0] realigned;

  logic [7:0]   header_length;
  logic         header_on;
  logic [2:0]   header_end_beat;
  logic [4:0]   header_shift;
  logic [9:0]   header_field;
  logic [8:0]   data_offset;
  logic [4:0]   data_shift;
  logic [9:0]   data_begin;
  logic         data_on;
  beat_info_t   info;
  beat_digest_t digest;

  logic         stage0_valid;
  logic [255:0] stage0_data;
  beat_info_t   stage0_info;
  beat_digest_t stage0_digest;
  logic [3:0][4:0] stage0_header_shift;
  logic [3:0][4:0] stage0_data_shift;
  logic [4:0]   stage0_data_first;
  logic         stage0_data_clk;
  logic         stage0_info_clk;
  logic [255:0] previous_segment;
  logic         previous_segment_clk;
  logic [511:0] window_source;
  logic [255:0] header_window;
  logic [255:0] data_window;
  logic [31:0]  header_beat_crc;
  logic [31:0]  data_beat_crc;

  logic         stage1_valid;
  logic [255:0] stage1_data;
  beat_info_t   stage1_info;
  beat_digest_t stage1_digest;
  logic         stage1_data_clk;
  logic         stage1_info_clk;

  logic         stage2_valid;
  logic [255:0] stage2_data;
  beat_info_t   stage2_info;
  beat_digest_t stage2_digest;
  logic         stage2_data_clk;
  logic         stage2_info_clk;
  logic [31:0]  header_running;
  logic [31:0]  header_held;
  logic [31:0]  data_running;
  logic [31:0]  data_held;
  logic [31:0]  header_value;
  logic [31:0]  data_value;
  logic [31:0]  header_digest_value;
  logic [31:0]  data_digest_value;
  logic [255:0] patched;
  logic         digest_clk;

  logic [255:0] output_data;
  beat_info_t   output_info;
  logic         output_data_clk;
  logic         output_info_clk;

  // Move the whole beat pipeline together
  assign advance = !seg_valid || seg_ready;

  // Accept a request while the window has room
  assign req_ready = (!dreq_valid || dreq_ready) && (fetch_count != 5'(FETCH_WINDOW));
  assign accept = req_valid && req_ready;
  assign request_sent = dreq_valid && dreq_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      dreq_valid <= 1'b0;
      next_tag   <= 8'd0;
    end else begin
      if (accept) begin
        dreq_valid <= 1'b1;
        next_tag   <= next_tag + 8'd1;
      end else if (dreq_ready) begin
        dreq_valid <= 1'b0;
      end
    end
  end

  rte_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_handle <= req.record.handle;
    request_length <= req.record.length;
    request_tag    <= next_tag;
  end

  assign dreq = '{reserved: '0, tag: request_tag, length: request_length, handle: request_handle};

  // Store the fetch in the metadata FIFO
  assign incoming = '{
    tag:           next_tag,
    connection:    req.connection,
    command_id:    req.record.command_id,
    header_length: req.record.header_length,
    header_digest: req.record.header_digest,
    data_digest:   req.record.data_digest,
    length:        req.record.length,
    offset:        req.record.handle[4:0],
    single:        (req.record.length[23:6] == '0)
                   && ((7'(req.record.length[5:0]) + 7'(req.record.handle[4:0])) <= 7'd32)
  };

  for (genvar slot = 0; slot < FETCH_WINDOW; slot++) begin : g_entry
    logic   entry_clk;
    fetch_t stored;
    seq_t   stored_start;

    rte_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (accept && (write_pointer == 4'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored       <= incoming;
      stored_start <= req.record.start;
    end

    assign entry[slot] = stored;
    assign entry_start[slot] = stored_start;
  end

  // Read the oldest entry through a one-hot pointer, so that each pointer bit
  // selects one entry and no encoded select fans out over the whole FIFO
  always_comb begin
    head       = '0;
    head_start = '0;
    for (int slot = 0; slot < FETCH_WINDOW; slot++) begin
      head       = head | ({$bits(fetch_t){load_slot[slot]}} & entry[slot]);
      head_start = head_start | ({32{load_slot[slot]}} & entry_start[slot]);
    end
  end

  // Count fetches in the window and entries not yet loaded
  // Both counts are formed for either value of the late finish and load, which
  // select only at the registers.
  logic [4:0] fetch_same;
  logic [4:0] fetch_less;
  logic [4:0] waiting_same;
  logic [4:0] waiting_less;

  assign load = (waiting != 5'd0) && (!current_valid || finish);
  assign fetch_same = fetch_count + 5'(accept);
  assign fetch_less = fetch_count + 5'(accept) - 5'd1;
  assign waiting_same = waiting + 5'(accept);
  assign waiting_less = waiting + 5'(accept) - 5'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 4'd0;
      load_slot     <= FETCH_WINDOW'(1);
      fetch_count   <= 5'd0;
      waiting       <= 5'd0;
      current_valid <= 1'b0;
      outstanding   <= 5'd0;
    end else begin
      write_pointer <= write_pointer + 4'(accept);
      if (load) begin
        load_slot <= {load_slot[FETCH_WINDOW-2:0], load_slot[FETCH_WINDOW-1]};
      end
      fetch_count <= finish ? fetch_less : fetch_same;
      waiting     <= load ? waiting_less : waiting_same;
      if (load) begin
        current_valid <= 1'b1;
      end else if (finish) begin
        current_valid <= 1'b0;
      end
      outstanding <= outstanding + 5'(request_sent) - 5'(take && last_dma);
    end
  end

  // Copy the oldest fetch into the current register
  rte_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= head;
  end

  // Check the tag of each DMA beat
  // The tag compare stays out of drsp_ready because that signal selects the port skid's
  // data. A beat with a wrong tag is therefore dropped only in a cycle that could take it.
  assign tag_match = (drsp.tag == current.tag);
  assign no_fetch = !current_valid && (fetch_count == 5'd0);
  assign drsp_ready = no_fetch || (current_valid && !tail_pending && advance);
  assign take = drsp_valid && drsp_ready && current_valid && tag_match;
  assign tail_step = tail_pending && advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_drop_pulse <= 1'b0;
    end else begin
      tag_drop_pulse <= drsp_valid && drsp_ready && !take;
    end
  end

  // Decode the position in the current PDU
  assign aligned = (current.offset == 5'd0);
  assign last_segment = (remaining[23:6] == '0) && (!remaining[5] || (remaining[4:0] == 5'd0));
  assign single_beat = current.single;
  assign ends_here = (remaining[23:7] == '0) && ((8'(remaining[6:0]) + 8'(current.offset)) <= 8'd64);

  // Decide what the realigner emits
  always_comb begin
    emit = 1'b0;
    from_previous = 1'b0;
    last_dma = 1'b0;
    tail_next = 1'b0;
    if (tail_step) begin
      emit = 1'b1;
      from_previous = 1'b1;
    end else if (aligned) begin
      emit = 1'b1;
      last_dma = last_segment;
    end else if (!started) begin
      emit = single_beat;
      last_dma = single_beat;
    end else begin
      emit = 1'b1;
      from_previous = 1'b1;
      last_dma = ends_here;
      tail_next = ends_here && !last_segment;
    end
  end

  assign finish = tail_step || (take && last_dma && !tail_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      started      <= 1'b0;
      tail_pending <= 1'b0;
    end else if (take || tail_step) begin
      started      <= !finish;
      tail_pending <= take && tail_next;
    end
  end

  // Load or advance the position in the PDU
  rte_clock_gate u_progress_gate (
    .clk         (clk),
    .enable      (take || tail_step || load),
    .test_enable (scan_en),
    .gated_clk   (progress_clk)
  );

  always_ff @(posedge progress_clk) begin
    if (load) begin
      remaining     <= head.length;
      next_sequence <= head_start;
      beat_index    <= 4'd0;
    end else begin
      remaining     <= remaining - (emit ? 24'd32 : 24'd0);
      next_sequence <= next_sequence + (emit ? 32'd32 : 32'd0);
      beat_index    <= (beat_index == 4'hF) ? 4'hF : beat_index + 4'(emit);
    end
  end

  // Keep the last DMA beat for realignment
  rte_clock_gate u_previous_dma_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (previous_dma_clk)
  );

  always_ff @(posedge previous_dma_clk) begin
    previous_dma <= drsp.data;
  end

  // Shift PDU byte 0 to segment byte 0 and clear bytes past the end
  assign byte_count = last_segment ? remaining[5:0] : 6'd32;
  assign funnel_low = from_previous ? previous_dma : drsp.data;
  assign funnel = 256'({drsp.data, funnel_low} >> {current.offset, 3'b000});

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      realigned[8*index +: 8] = funnel[8*index +: 8] & {8{6'(index) < byte_count}};
    end
  end

  // Place each digest range in the beats
  assign header_length = current.header_length;
  assign header_on = current.header_digest && (header_length != 8'd0);
  assign header_end_beat = 3'((header_length - 8'd1) >> 5);
  assign header_shift = 5'd0 - header_length[4:0];
  assign header_field = 10'(header_length) + 10'd3 - 10'({beat_index, 5'b00000});
  assign data_offset = 9'(header_length) + (current.header_digest ? 9'd4 : 9'd0);
  assign data_shift = 5'd4 - current.length[4:0];
  assign data_begin = 10'(data_offset) + 10'(data_shift);
  assign data_on = current.data_digest &&
                   ((current.length[23:10] != '0) || (current.length[9:0] > (10'(data_offset) + 10'd4)));

  assign info = '{
    command_id:     current.command_id,
    last:           last_segment,
    first:          (beat_index == 4'd0),
    byte_count:     byte_count,
    first_sequence: next_sequence,
    connection:     current.connection
  };

  assign digest = '{
    header_valid:    header_on && (beat_index <= 4'(header_end_beat)),
    header_start:    (beat_index == 4'd0),
    header_end:      header_on && (beat_index == 4'(header_end_beat)),
    header_patch:    current.header_digest && !header_field[9] && (header_field <= 10'd34),
    header_position: header_field[5:0],
    data_valid:      data_on && (5'(beat_index) >= data_begin[9:5]) && (remaining >= 24'd5),
    data_start:      (5'(beat_index) == data_begin[9:5]),
    data_end:        data_on && (remaining >= 24'd5) && (remaining <= 24'd36),
    data_patch:      current.data_digest && (remaining <= 24'd35),
    data_position:   remaining[5:0] - 6'd1
  };

  // Register the realigned beat
  always_ff @(posedge clk) begin
    if (reset) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      seg_valid    <= 1'b0;
    end else if (advance) begin
      stage0_valid <= (take || tail_step) && emit;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      seg_valid    <= stage2_valid;
    end
  end

  rte_clock_gate u_stage0_data_gate (
    .clk         (clk),
    .enable      ((take || tail_step) && emit),
    .test_enable (scan_en),
    .gated_clk   (stage0_data_clk)
  );

  rte_clock_gate u_stage0_info_gate (
    .clk         (clk),
    .enable      ((take || tail_step) && emit),
    .test_enable (scan_en),
    .gated_clk   (stage0_info_clk)
  );

  always_ff @(posedge stage0_data_clk) begin
    stage0_data <= realigned;
  end

  always_ff @(posedge stage0_info_clk) begin
    stage0_info         <= info;
    stage0_digest       <= digest;
    stage0_header_shift <= {4{header_shift}};
    stage0_data_shift   <= {4{data_shift}};
    stage0_data_first   <= data_begin[4:0];
  end

  // Keep the previous segment beat for the digest windows
  rte_clock_gate u_previous_segment_gate (
    .clk         (clk),
    .enable      (advance && stage0_valid),
    .test_enable (scan_en),
    .gated_clk   (previous_segment_clk)
  );

  always_ff @(posedge previous_segment_clk) begin
    previous_segment <= stage0_data;
  end

  // End each digest range at byte 31 of a window
  // Each quarter of a window has its own copy of the shift, to keep the select fanout
  // within the cycle that the CRC's first stage also needs.
  assign window_source = {stage0_data, previous_segment};

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      header_window[64*quarter +: 64] =
        64'((window_source >> (8 + 64 * quarter)) >> {~stage0_header_shift[quarter], 3'b000});
      data_window[64*quarter +: 64] =
        64'((window_source >> (8 + 64 * quarter)) >> {~stage0_data_shift[quarter], 3'b000});
    end
  end

  rte_crc32c u_crc_header (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (advance),
    .in_valid  (stage0_valid && stage0_digest.header_valid),
    .in_data   (header_window),
    .in_first  (stage0_digest.header_start ? stage0_header_shift[0] : 5'd0),
    .in_last   (5'd31),
    .in_state  (stage0_digest.header_start ? CRC_INITIAL : 32'h00000000),
    .out_state (header_beat_crc)
  );

  rte_crc32c u_crc_data (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (advance),
    .in_valid  (stage0_valid && stage0_digest.data_valid),
    .in_data   (data_window),
    .in_first  (stage0_digest.data_start ? stage0_data_first : 5'd0),
    .in_last   (5'd31),
    .in_state  (stage0_digest.data_start ? CRC_INITIAL : 32'h00000000),
    .out_state (data_beat_crc)
  );

  // Delay the beat by the CRC latency
  rte_clock_gate u_stage1_data_gate (
    .clk         (clk),
    .enable      (advance && stage0_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_data_clk)
  );

  rte_clock_gate u_stage1_info_gate (
    .clk         (clk),
    .enable      (advance && stage0_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_info_clk)
  );

  always_ff @(posedge stage1_data_clk) begin
    stage1_data <= stage0_data;
  end

  always_ff @(posedge stage1_info_clk) begin
    stage1_info   <= stage0_info;
    stage1_digest <= stage0_digest;
  end

  rte_clock_gate u_stage2_data_gate (
    .clk         (clk),
    .enable      (advance && stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_data_clk)
  );

  rte_clock_gate u_stage2_info_gate (
    .clk         (clk),
    .enable      (advance && stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_info_clk)
  );

  always_ff @(posedge stage2_data_clk) begin
    stage2_data <= stage1_data;
  end

  always_ff @(posedge stage2_info_clk) begin
    stage2_info   <= stage1_info;
    stage2_digest <= stage1_digest;
  end

  // Chain the beat CRCs of each range
  assign header_value = stage2_digest.header_start ? header_beat_crc
                                                   : (advance_beat(header_running) ^ header_beat_crc);
  assign data_value = stage2_digest.data_start ? data_beat_crc
                                               : (advance_beat(data_running) ^ data_beat_crc);

  // Hold each digest until its last field byte has passed
  assign header_digest_value = stage2_digest.header_end ? ~header_value
                                                        : (stage2_info.first ? 32'h00000000 : header_held);
  assign data_digest_value = stage2_digest.data_end ? ~data_value
                                                    : (stage2_info.first ? 32'h00000000 : data_held);

  rte_clock_gate u_digest_gate (
    .clk         (clk),
    .enable      (advance && stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (digest_clk)
  );

  always_ff @(posedge digest_clk) begin
    if (stage2_digest.header_valid) begin
      header_running <= header_value;
    end
    if (stage2_digest.data_valid) begin
      data_running <= data_value;
    end
    header_held <= header_digest_value;
    data_held   <= data_digest_value;
  end

  // Write the digests over their fields
  always_comb begin
    patched = stage2_data;
    if (stage2_digest.header_patch) begin
      patched = patch_field(patched, stage2_digest.header_position, header_digest_value);
    end
    if (stage2_digest.data_patch) begin
      patched = patch_field(patched, stage2_digest.data_position, data_digest_value);
    end
  end

  // Register the segment beat
  rte_clock_gate u_output_data_gate (
    .clk         (clk),
    .enable      (advance && stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (output_data_clk)
  );

  rte_clock_gate u_output_info_gate (
    .clk         (clk),
    .enable      (advance && stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (output_info_clk)
  );

  always_ff @(posedge output_data_clk) begin
    output_data <= patched;
  end

  always_ff @(posedge output_info_clk) begin
    output_info <= stage2_info;
  end

  assign seg = '{
    reserved:       '0,
    command_id:     output_info.command_id,
    last:           output_info.last,
    first:          output_info.first,
    byte_count:     output_info.byte_count,
    first_sequence: output_info.first_sequence,
    connection:     output_info.connection,
    data:           output_data
  };

endmodule
