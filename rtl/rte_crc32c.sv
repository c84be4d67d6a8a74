// CRC32C over one beat

module rte_crc32c (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [4:0]   in_first,
  input  logic [4:0]   in_last,
  input  logic [31:0]  in_state,
  output logic [31:0]  out_state
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  typedef logic [31:0][255:0] beat_matrix_t;

  // Build the zero-state matrix of a 32-byte word
  function automatic beat_matrix_t beat_matrix();
    beat_matrix_t matrix;
    logic [31:0]  column;
    column = POLYNOMIAL;
    for (int bit_index = 255; bit_index >= 0; bit_index--) begin
      for (int row = 0; row < 32; row++) begin
        matrix[row][bit_index] = column[row];
      end
      column = column[0] ? ((column >> 1) ^ POLYNOMIAL) : (column >> 1);
    end
    return matrix;
  endfunction

  localparam beat_matrix_t MATRIX = beat_matrix();

  logic [5:0]   byte_total;
  logic [31:0]  keep;
  logic [255:0] state_placed;
  logic [255:0] merged;
  logic [255:0] aligned;
  logic [31:0]  state_rest;
  logic [255:0] aligned_q;
  logic [31:0]  state_rest_q;
  logic [31:0]  partial_low_q;
  logic [31:0]  partial_high_q;
  logic [31:0]  state_rest_qq;
  logic         align_clk;
  logic         rest_clk;
  logic         partial_clk;

  // Select the valid bytes
  assign byte_total = 6'(in_last) - 6'(in_first) + 6'd1;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      keep[index] = (5'(index) >= in_first) && (5'(index) <= in_last);
    end
  end

  // Merge the state into the first valid bytes
  assign state_placed = 256'(in_state) << {in_first, 3'b000};

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      merged[8*index +: 8] = (in_data[8*index +: 8] ^ state_placed[8*index +: 8]) & {8{keep[index]}};
    end
  end

  // Move the last valid byte to byte 31
  assign aligned = merged << {~in_last, 3'b000};

  // Keep the state bytes that pass beyond a short beat
  always_comb begin
    case (byte_total)
      6'd1:    state_rest = {8'h00, in_state[31:8]};
      6'd2:    state_rest = {16'h0000, in_state[31:16]};
      6'd3:    state_rest = {24'h000000, in_state[31:24]};
      default: state_rest = 32'h00000000;
    endcase
  end

  // Register the aligned word
  rte_clock_gate u_align_gate (
    .clk         (clk),
    .enable      (enable && in_valid),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  rte_clock_gate u_rest_gate (
    .clk         (clk),
    .enable      (enable && in_valid),
    .test_enable (scan_en),
    .gated_clk   (rest_clk)
  );

  always_ff @(posedge align_clk) begin
    aligned_q <= aligned;
  end

  always_ff @(posedge rest_clk) begin
    state_rest_q <= state_rest;
  end

  // Reduce each half of the matrix
  rte_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int row = 0; row < 32; row++) begin
      partial_low_q[row]  <= ^(aligned_q[127:0] & MATRIX[row][127:0]);
      partial_high_q[row] <= ^(aligned_q[255:128] & MATRIX[row][255:128]);
    end
    state_rest_qq <= state_rest_q;
  end

  // Combine the halves
  assign out_state = partial_low_q ^ partial_high_q ^ state_rest_qq;

endmodule
