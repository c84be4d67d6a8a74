// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;
  import rte_pkg::*;

  localparam time HALF_PERIOD = 2.5ns;
  localparam int MARGIN = 8;

  logic                   clk = 1'b0;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   ack_ready;
  logic                   app_ready;
  logic                   dreq_valid;
  logic [DREQ_BITS-1:0]   dreq_data;
  logic                   drsp_ready;
  logic                   seg_valid;
  logic [SEG_BITS-1:0]    seg_data;
  logic                   cpl_valid;
  logic [CPL_BITS-1:0]    cpl_data;

  int chain_length [SCAN_CHAINS];
  bit chain_inverted [SCAN_CHAINS];
  int chain_source [SCAN_CHAINS];
  int unchained;
  int longest;
  int pattern_length;
  bit pattern [SCAN_CHAINS][$];
  int mismatches [SCAN_CHAINS];
  int first_mismatch [SCAN_CHAINS];

  // Functional inputs stay unknown, since shift must not depend on them
  bromo_rte dut (
    .clk        (clk),
    .rst_n      (1'bx),
    .ack_valid  (1'bx),
    .ack_ready  (ack_ready),
    .ack_data   ({ACK_BITS{1'bx}}),
    .app_valid  (1'bx),
    .app_ready  (app_ready),
    .app_data   ({APP_BITS{1'bx}}),
    .dreq_valid (dreq_valid),
    .dreq_ready (1'bx),
    .dreq_data  (dreq_data),
    .drsp_valid (1'bx),
    .drsp_ready (drsp_ready),
    .drsp_data  ({DRSP_BITS{1'bx}}),
    .seg_valid  (seg_valid),
    .seg_ready  (1'bx),
    .seg_data   (seg_data),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (1'bx),
    .cpl_data   (cpl_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(HALF_PERIOD) clk = !clk;

  // Read the traced chain table
  task automatic read_chains(string path);
    int handle;
    int chain;
    int length;
    int inverted;
    int source;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("scan: cannot open %s", path);
      $display("SCAN FAIL");
      $finish;
    end
    void'($fscanf(handle, "unchained %d\n", unchained));
    for (int index = 0; index < SCAN_CHAINS; index++) begin
      if ($fscanf(handle, "%d %d %d %d\n", chain, length, inverted, source) != 4 || chain != index) begin
        $display("scan: chain table %s is short at chain %0d", path, index);
        $display("SCAN FAIL");
        $finish;
      end
      chain_length[index] = length;
      chain_inverted[index] = inverted[0];
      chain_source[index] = source;
    end
    $fclose(handle);
  endtask

  initial begin
    string table_path;
    int seed;
    int failed;
    bit expected;

    if (!$value$plusargs("chains=%s", table_path)) begin
      table_path = "build/scan_shift/chains.txt";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_chains(table_path);

    // Draw a pattern longer than the longest chain for each chain
    longest = 0;
    foreach (chain_length[chain]) begin
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
    pattern_length = longest + MARGIN;
    void'($urandom(seed));
    foreach (pattern[chain]) begin
      repeat (pattern_length) begin
        pattern[chain].push_back(1'($urandom));
      end
    end
    $display("scan: longest chain %0d flops, pattern of %0d bits, seed %0d", longest, pattern_length, seed);

    // Shift the patterns in and watch them come out
    // Each output is sampled before the rising edge, so bit t leaves a chain of
    // length n in cycle t + n.
    scan_en = 1'b1;
    scan_in = 'x;
    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    for (int cycle = 0; cycle < pattern_length + longest; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        scan_in[chain] = cycle < pattern_length ? pattern[chain][cycle] : 1'bx;
      end
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        int bit_index;
        bit_index = cycle - chain_length[chain];
        if (bit_index >= 0 && bit_index < pattern_length) begin
          expected = pattern[chain][bit_index] ^ chain_inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = bit_index;
            end
            mismatches[chain]++;
          end
        end
      end
      if (cycle % 500 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, pattern_length + longest);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      string faults;
      faults = "";
      if (chain_source[chain] < 0) begin
        faults = {faults, ", reaches no scan input"};
      end else if (chain_source[chain] != chain) begin
        faults = {faults, $sformatf(", traced back to scan_in[%0d]", chain_source[chain])};
      end
      if (chain_length[chain] == 0) begin
        faults = {faults, ", no flops"};
      end
      if (mismatches[chain] != 0) begin
        faults = {faults, $sformatf(", %0d of %0d bits wrong, first bit %0d", mismatches[chain], pattern_length,
                                    first_mismatch[chain])};
      end
      failed += faults != "";
      $display("scan: chain %0d length %0d %s: %s", chain, chain_length[chain],
               chain_inverted[chain] ? "inverted" : "direct", faults == "" ? "pass" : {"FAIL", faults});
    end
    if (unchained != 0) begin
      $display("scan: %0d flip-flops are on no chain", unchained);
      failed++;
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
