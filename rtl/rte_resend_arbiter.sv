// Resend arbiter

module rte_resend_arbiter
  import rte_pkg::*;
#(
  parameter int NUM_SLICES = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [NUM_SLICES-1:0] req_valid,
  output logic [NUM_SLICES-1:0] req_ready,
  input  resend_t               req [NUM_SLICES],
  output logic                  grant_valid,
  input  logic                  grant_ready,
  output resend_t               grant
);

  localparam int INDEX_BITS = (NUM_SLICES > 1) ? $clog2(NUM_SLICES) : 1;

  logic [INDEX_BITS-1:0] last_slice;
  logic [INDEX_BITS-1:0] chosen;
  logic                  any_request;
  logic                  load;

  assign load = !grant_valid || grant_ready;

  // Pick the first request after the last grant: the lowest requesting slice
  // above it, else the lowest requesting slice. The scan stays within the
  // request vector for any slice count.
  always_comb begin
    chosen = last_slice;
    any_request = 1'b0;
    for (int slice = NUM_SLICES - 1; slice >= 0; slice--) begin
      if (req_valid[slice]) begin
        chosen = INDEX_BITS'(slice);
        any_request = 1'b1;
      end
    end
    for (int slice = NUM_SLICES - 1; slice >= 0; slice--) begin
      if (req_valid[slice] && (INDEX_BITS'(slice) > last_slice)) begin
        chosen = INDEX_BITS'(slice);
      end
    end
  end

  // Take the chosen request
  always_comb begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      req_ready[slice] = load && any_request && (chosen == INDEX_BITS'(slice));
    end
  end

  // Register the grant
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
      last_slice  <= INDEX_BITS'(NUM_SLICES - 1);
    end else if (load) begin
      grant_valid <= any_request;
      if (any_request) begin
        last_slice <= chosen;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if (load && any_request && (chosen == INDEX_BITS'(slice))) begin
        grant <= req[slice];
      end
    end
  end

endmodule
