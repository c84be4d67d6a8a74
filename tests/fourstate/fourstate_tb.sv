// Four-state reset testbench

`timescale 1ns/1ps

module fourstate_tb;
  import rte_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam int SWEEP_LIMIT = 270;
  localparam int IDLE_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

  logic                   clk = 1'b0;
  logic                   rst_n;
  logic                   ack_valid;
  logic                   ack_ready;
  logic [ACK_BITS-1:0]    ack_data;
  logic                   app_valid;
  logic                   app_ready;
  logic [APP_BITS-1:0]    app_data;
  logic                   dreq_valid;
  logic                   dreq_ready;
  logic [DREQ_BITS-1:0]   dreq_data;
  logic                   drsp_valid;
  logic                   drsp_ready;
  logic [DRSP_BITS-1:0]   drsp_data;
  logic                   seg_valid;
  logic                   seg_ready;
  logic [SEG_BITS-1:0]    seg_data;
  logic                   cpl_valid;
  logic                   cpl_ready;
  logic [CPL_BITS-1:0]    cpl_data;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  int cycle;
  int unknown_count;
  int faults;

  bromo_rte dut (.*);

  always #0.5ns clk = !clk;

  // Count and show control outputs that are X or Z
  task automatic check_outputs(string phase);
    string unknown;
    unknown = "";
    unknown = {unknown, $isunknown(ack_ready) ? " ack_ready" : ""};
    unknown = {unknown, $isunknown(app_ready) ? " app_ready" : ""};
    unknown = {unknown, $isunknown(dreq_valid) ? " dreq_valid" : ""};
    unknown = {unknown, $isunknown(drsp_ready) ? " drsp_ready" : ""};
    unknown = {unknown, $isunknown(seg_valid) ? " seg_valid" : ""};
    unknown = {unknown, $isunknown(cpl_valid) ? " cpl_valid" : ""};
    unknown = {unknown, $isunknown(scan_out) ? $sformatf(" scan_out=%b", scan_out) : ""};
    if (unknown != "") begin
      if (unknown_count < REPORT_LIMIT) begin
        $display("fourstate: %s cycle %0d: unknown%s", phase, cycle, unknown);
      end
      unknown_count++;
    end
  endtask

  initial begin
    int sweep_cycles;

    // Hold every data input and the scan inputs unknown
    ack_data = 'x;
    app_data = 'x;
    drsp_data = 'x;
    scan_in = 'x;
    scan_en = 1'bx;
    ack_valid = 1'b0;
    app_valid = 1'b0;
    drsp_valid = 1'b0;
    dreq_ready = 1'b1;
    seg_ready = 1'b1;
    cpl_ready = 1'b1;
    rst_n = 1'b0;
    unknown_count = 0;
    faults = 0;
    cycle = 0;

    // Confirm that the simulation starts unknown
    // A start of zeros would let every later check pass without proving anything.
    #0.25ns;
    if ($isunknown({ack_ready, app_ready, dreq_valid, drsp_ready, seg_valid, cpl_valid})) begin
      $display("fourstate: control outputs unknown before the first edge, as expected");
    end else begin
      $display("fourstate: control outputs known before the first edge, so the start is not unknown");
      faults++;
    end

    // Apply the minimum reset
    // Outputs must be known from the cycle after the first edge with rst_n low.
    $display("fourstate: reset for %0d cycles from an unknown start", RESET_CYCLES);
    for (cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      check_outputs("reset");
    end
    rst_n = 1'b1;

    // Run the sweep until the ready outputs rise
    sweep_cycles = 0;
    while (sweep_cycles < SWEEP_LIMIT && !(ack_ready === 1'b1 && app_ready === 1'b1 && drsp_ready === 1'b1)) begin
      @(posedge clk);
      @(negedge clk);
      sweep_cycles++;
      cycle++;
      check_outputs("sweep");
    end
    if (ack_ready === 1'b1 && app_ready === 1'b1 && drsp_ready === 1'b1) begin
      $display("fourstate: ready outputs high %0d cycles after reset", sweep_cycles);
    end else begin
      $display("fourstate: ready outputs not high %0d cycles after reset (ack %b, app %b, drsp %b)",
               SWEEP_LIMIT, ack_ready, app_ready, drsp_ready);
      faults++;
    end
    $display("fourstate: %0d cycles with an unknown control output so far", unknown_count);

    // Idle with unknown data and random backpressure
    $display("fourstate: %0d idle cycles, every data bit unknown", IDLE_CYCLES);
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      @(negedge clk);
      cycle++;
      check_outputs("idle");
      dreq_ready = 1'($urandom);
      seg_ready = 1'($urandom);
      cpl_ready = 1'($urandom);
    end

    // Report the verdict
    $display("fourstate: %0d cycles, %0d with an unknown control output", cycle, unknown_count);
    if (unknown_count == 0 && faults == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
