// Two-entry register slice

module rte_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             give;

  assign take = in_valid && in_ready;
  assign give = out_valid && out_ready;

  // Track both entries
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b1;
    end else begin
      if (give || !out_valid) begin
        out_valid   <= spare_valid || take;
        spare_valid <= 1'b0;
        in_ready    <= 1'b1;
      end else if (take) begin
        spare_valid <= 1'b1;
        in_ready    <= 1'b0;
      end
    end
  end

  // Move data without reset
  always_ff @(posedge clk) begin
    if (give || !out_valid) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    // Load the spare whenever it is free, so that no port pin reaches its enable
    if (in_ready) begin
      spare_data <= in_data;
    end
  end

endmodule
