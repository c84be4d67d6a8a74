// Stale append testbench

`timescale 1ns/1ps

module stale_tb;
  import rte_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int WAIT_LIMIT = 4000;
  localparam int HELD = 2;
  localparam logic [9:0] CLOSING = 10'd5;
  localparam logic [9:0] BLOCKING = 10'd6;
  localparam seq_t BLOCKING_START = 32'd1000;
  localparam int LENGTH = 100;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   ack_valid = 1'b0;
  logic                   ack_ready;
  logic [ACK_BITS-1:0]    ack_data = '0;
  logic                   app_valid = 1'b0;
  logic                   app_ready;
  logic [APP_BITS-1:0]    app_data = '0;
  logic                   dreq_valid;
  logic                   dreq_ready = 1'b1;
  logic [DREQ_BITS-1:0]   dreq_data;
  logic                   drsp_valid = 1'b0;
  logic                   drsp_ready;
  logic [DRSP_BITS-1:0]   drsp_data = '0;
  logic                   seg_valid;
  logic                   seg_ready = 1'b1;
  logic [SEG_BITS-1:0]    seg_data;
  logic                   cpl_valid;
  logic                   cpl_ready = 1'b1;
  logic [CPL_BITS-1:0]    cpl_data;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  bromo_rte dut (.*);

  always #0.5ns clk = !clk;

  int                faults = 0;
  int                cycle = 0;
  bit [ACK_BITS-1:0] ack_queue [$];
  bit [APP_BITS-1:0] app_queue [$];
  logic              ack_moved = 1'b0;
  logic              app_moved = 1'b0;
  bit                responded [256];
  int                closed_drops = 0;
  int                closed_errors = 0;
  int                stale_issues = 0;
  int                fresh_issues = 0;
  int                closing_stores = 0;
  bit [31:0]         read_value;
  bit                read_done = 0;

  task automatic fail(string message);
    $display("stale: FAIL cycle %0d: %s", cycle, message);
    faults++;
  endtask

  // Present queued words at the falling edge
  always @(posedge clk) begin
    cycle     <= cycle + 1;
    ack_moved <= ack_valid && ack_ready;
    app_moved <= app_valid && app_ready;
  end

  always @(negedge clk) begin
    if (ack_moved) begin
      void'(ack_queue.pop_front());
    end
    if (app_moved) begin
      void'(app_queue.pop_front());
    end
    ack_valid = (ack_queue.size() > 0);
    ack_data  = (ack_queue.size() > 0) ? ack_queue[0] : '0;
    app_valid = (app_queue.size() > 0);
    app_data  = (app_queue.size() > 0) ? app_queue[0] : '0;
  end

  // Watch the South port
  always @(posedge clk) begin
    cpl_word_t word;
    word = cpl_data;
    if (cpl_valid && cpl_ready) begin
      if (word.kind == CPL_CONFIG) begin
        responded[word.id[7:0]] = 1'b1;
        if (word.id[7:0] == 8'd200) begin
          read_value = word.read_data;
          read_done  = 1'b1;
        end
      end else if (word.kind == CPL_ERROR) begin
        $display("stale: cycle %0d error word for register %h, connection %0d", cycle, word.id[7:0],
                 word.connection);
        if ((word.id[7:0] == REG_DROP_CLOSED_APPEND) && (word.connection == CLOSING)) begin
          closed_errors++;
        end
      end
    end
  end

  // Watch slice 0, where both connections live
  always @(posedge clk) begin
    if (dut.event_pulse[0][EVENT_CLOSED_APPEND]) begin
      $display("stale: cycle %0d DROP_CLOSED_APPEND, connection %0d", cycle, dut.event_connection[0]);
      if (dut.event_connection[0] == CLOSING) begin
        closed_drops++;
      end
    end
    if (dut.g_slice[0].u_slice.m2_valid && dut.g_slice[0].u_slice.m2_write_record
        && (dut.g_slice[0].u_slice.m2_index == CLOSING[7:0])) begin
      $display("stale: cycle %0d record stored for connection %0d", cycle, CLOSING);
      closing_stores++;
    end
`ifndef STALE_UNMARKED
    if (dut.g_slice[0].u_slice.m1_valid && (dut.g_slice[0].u_slice.m1_kind == OPERATION_APPEND)
        && (dut.g_slice[0].u_slice.m1_index == CLOSING[7:0])) begin
      if (dut.g_slice[0].u_slice.m1_stale) begin
        stale_issues++;
      end else begin
        fresh_issues++;
      end
    end
`endif
  end

  function automatic bit [ACK_BITS-1:0] config_word(bit [3:0] opcode, bit [7:0] tag, bit [7:0] address,
                                                    logic [9:0] connection, seq_t initial_sequence);
    config_word_t word;
    word                  = '0;
    word.kind             = KIND_CONFIG;
    word.opcode           = opcode;
    word.tag              = tag;
    word.address          = address;
    word.connection       = connection;
    word.initial_sequence = initial_sequence;
    return word;
  endfunction

  function automatic bit [APP_BITS-1:0] append_word(logic [9:0] connection, seq_t start, int command_id);
    append_word_t word;
    word                      = '0;
    word.connection           = connection;
    word.record.start         = start;
    word.record.length        = 24'(LENGTH);
    word.record.command_id    = 16'(command_id);
    word.record.handle        = 44'h100 * 44'(command_id);
    word.record.header_length = 8'd8;
    return word;
  endfunction

  function automatic bit [ACK_BITS-1:0] ack_word(logic [9:0] connection, seq_t cumulative_ack);
    ack_word_t word;
    word                = '0;
    word.kind           = KIND_ACK;
    word.connection     = connection;
    word.cumulative_ack = cumulative_ack;
    return word;
  endfunction

  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // Send an open or close and wait for its response
  task automatic configure(bit [3:0] opcode, bit [7:0] tag, logic [9:0] connection, seq_t initial_sequence);
    int waited;
    responded[tag] = 1'b0;
    ack_queue.push_back(config_word(opcode, tag, '0, connection, initial_sequence));
    waited = 0;
    while (!responded[tag] && (waited < WAIT_LIMIT)) begin
      tick();
      waited++;
    end
    if (!responded[tag]) begin
      fail($sformatf("no response to tag %0d", tag));
    end
  endtask

  task automatic wait_appends();
    int waited;
    waited = 0;
    while (((app_queue.size() > 0) || app_valid) && (waited < WAIT_LIMIT)) begin
      tick();
      waited++;
    end
  endtask

  initial begin
    // Reset and wait for the sweep
    tick(RESET_CYCLES);
    rst_n = 1'b1;
    while (!(ack_ready && app_ready)) begin
      tick();
    end
    $display("stale: sweep done at cycle %0d", cycle);

    configure(OP_OPEN, 8'd1, CLOSING, 32'd0);
    configure(OP_OPEN, 8'd2, BLOCKING, BLOCKING_START);

    // Fill the blocking connection's ring, then one more that waits at the queue head
    for (int k = 0; k < 8; k++) begin
      app_queue.push_back(append_word(BLOCKING, BLOCKING_START + seq_t'(k * LENGTH), k));
    end
    wait_appends();
    tick(20);
    app_queue.push_back(append_word(BLOCKING, BLOCKING_START + seq_t'(8 * LENGTH), 8));
    tick(20);
    if (!dut.g_slice[0].u_slice.u_sched.append_waiting) begin
      fail("ninth append of the blocking connection is not waiting");
    end

    // Hold appends of the closing connection in the queue and the port register
    for (int k = 0; k < HELD; k++) begin
      app_queue.push_back(append_word(CLOSING, 32'(k * LENGTH), 16'h50 + k));
    end
    tick(20);
    if (app_ready || !dut.u_append_ingress.held_valid || (dut.u_append_ingress.held.connection != CLOSING)
        || (dut.app_slice_valid != 2'b01)) begin
      fail("appends are not held in the West registers");
    end
    $display("stale: %0d appends held, app_ready low at cycle %0d", HELD, cycle);

    // Close and reopen the connection behind them
    configure(OP_CLOSE, 8'd3, CLOSING, 32'd0);
    $display("stale: close answered at cycle %0d", cycle);
`ifndef STALE_UNMARKED
    if (!(dut.u_append_ingress.stale && dut.g_slice[0].u_slice.u_sched.spare_marked)) begin
      fail("held appends not all marked after the close");
    end
`endif
    configure(OP_OPEN, 8'd4, CLOSING, 32'd0);
    $display("stale: open answered at cycle %0d", cycle);

    // Free one slot, which lets every held append through
    ack_queue.push_back(ack_word(BLOCKING, BLOCKING_START + seq_t'(LENGTH)));
    wait_appends();
    tick(200);

    if (closed_drops != HELD) begin
      fail($sformatf("%0d of %0d held appends dropped as closed", closed_drops, HELD));
    end
    if (closing_stores != 0) begin
      fail($sformatf("%0d held appends stored in the reopened connection", closing_stores));
    end
    if (closed_errors == 0) begin
      fail("no error word for DROP_CLOSED_APPEND");
    end
`ifndef STALE_UNMARKED
    if ((stale_issues != HELD) || (fresh_issues != 0)) begin
      fail($sformatf("%0d stale and %0d unmarked appends reached merge 1", stale_issues, fresh_issues));
    end
`endif

    // Read the counter
    ack_queue.push_back(config_word(OP_READ, 8'd200, REG_DROP_CLOSED_APPEND, '0, '0));
    while (!read_done) begin
      tick();
    end
    $display("stale: DROP_CLOSED_APPEND reads %0d", read_value);
    if (read_value != 32'(HELD)) begin
      fail($sformatf("DROP_CLOSED_APPEND reads %0d", read_value));
    end

    // Check that an append sent after the open is stored
    app_queue.push_back(append_word(CLOSING, 32'd0, 16'h60));
    wait_appends();
    tick(40);
    if (closing_stores != 1) begin
      fail("append after the open not stored");
    end

    if (faults == 0) begin
      $display("STALE PASS");
    end else begin
      $display("STALE FAIL, %0d faults", faults);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200us;
    $display("STALE FAIL, timeout");
    $finish;
  end

endmodule
