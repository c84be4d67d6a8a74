// South port merge

module rte_cpl_egress
  import rte_pkg::*;
#(
  parameter int NUM_SLICES = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [NUM_SLICES-1:0] slice_valid,
  output logic [NUM_SLICES-1:0] slice_ready,
  input  cpl_word_t             slice_cpl [NUM_SLICES],
  input  logic                  rsp_valid,
  output logic                  rsp_ready,
  input  cpl_word_t             rsp,
  output logic                  out_valid,
  input  logic                  out_ready,
  output cpl_word_t             out
);

  localparam int SOURCES = NUM_SLICES + 1;

  // Kind, connection and ID of a slice word
  localparam int SLICE_BITS = 28;

  logic [SOURCES-1:0]    request;
  logic [SOURCES-1:0]    grant;
  logic [SOURCES-1:0]    later;
  logic [SOURCES-1:0]    later_next;
  logic                  load;
  logic                  found;
  logic                  below;
  logic [SLICE_BITS-1:0] slice_word [NUM_SLICES];
  cpl_word_t             response_word;
  cpl_word_t             word [SOURCES];
  cpl_word_t             chosen;
  logic                  unused_fields;

  assign load = !out_valid || out_ready;

  // Register every input, so that no ready depends on another unit
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_input
    rte_skid #(
      .WIDTH (SLICE_BITS)
    ) u_slice_skid (
      .clk       (clk),
      .reset     (reset),
      .in_valid  (slice_valid[s]),
      .in_ready  (slice_ready[s]),
      .in_data   ({slice_cpl[s].id, slice_cpl[s].connection, slice_cpl[s].kind}),
      .out_valid (request[s]),
      .out_ready (load && grant[s]),
      .out_data  (slice_word[s])
    );
  end

  rte_skid #(
    .WIDTH (CPL_BITS)
  ) u_response_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (rsp_valid),
    .in_ready  (rsp_ready),
    .in_data   (rsp),
    .out_valid (request[NUM_SLICES]),
    .out_ready (load && grant[NUM_SLICES]),
    .out_data  (response_word)
  );

  // Slice words carry no read data and no status
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      word[s] = '0;
      {word[s].id, word[s].connection, word[s].kind} = slice_word[s];
    end
    word[NUM_SLICES] = response_word;
  end

  always_comb begin
    unused_fields = 1'b0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      unused_fields = unused_fields ^ (^{slice_cpl[s].status, slice_cpl[s].read_data});
    end
  end

  // Grant the first request after the last grant
  always_comb begin
    grant = '0;
    found = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      if (!found && request[s] && later[s]) begin
        grant[s] = 1'b1;
        found = 1'b1;
      end
    end
    for (int s = 0; s < SOURCES; s++) begin
      if (!found && request[s]) begin
        grant[s] = 1'b1;
        found = 1'b1;
      end
    end
  end

  // Select the granted word
  always_comb begin
    chosen = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (grant[s]) begin
        chosen = chosen | word[s];
      end
    end
  end

  // Mark the sources above the grant
  always_comb begin
    below = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      later_next[s] = below;
      below = below || grant[s];
    end
  end

  // Register the output word
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      later     <= '0;
    end else if (load) begin
      out_valid <= found;
      if (found) begin
        later <= later_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && found) begin
      out <= chosen;
    end
  end

endmodule
