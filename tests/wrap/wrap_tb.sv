// Time base wrap testbench

`timescale 1ns/1ps

module wrap_tb;
  import rte_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int WAIT_LIMIT = 4000;
  localparam int TICK_CYCLES = 256;
  localparam int TICKS = 8192;
  localparam int PDUS = 4;
  localparam int LENGTH = 100;
  localparam int FETCH_LATENCY = 16;
  localparam int MESSAGE_LIMIT = 20;
  localparam longint WATCHDOG_CYCLES = 64'd4_600_000;

  // ACK places within a tick, so that an ACK and its check stay clear of both tick edges
  localparam int PLACES = 5;
  localparam int FIRST_PLACE = 20;
  localparam int PLACE_STEP = 48;

  // Hold-off phases, one for each wrap
  localparam int PHASES = 2;
  localparam logic [9:0] CONNECTION [PHASES] = '{10'd17, 10'd300};
  localparam seq_t START [PHASES] = '{32'h0001_0000, 32'h0020_0000};
  localparam logic [43:0] HANDLE [PHASES] = '{44'h4000, 44'h8000};
  localparam int HOLDOFF [PHASES] = '{2, 0};
  localparam int FIRST_TICK [PHASES] = '{8187, 16382};
  localparam int FIRST_PLACE_INDEX [PHASES] = '{2, 1};
  localparam int LAST_TICK [PHASES] = '{8198, 16387};
  localparam int EXPECTED_RESENDS [PHASES] = '{4, 6};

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

  int          faults = 0;
  int          messages = 0;
  longint      reset_cycle = -1;
  longint      first_tick_cycle = -1;
  longint      last_tick_cycle = -1;
  longint      ticks_seen = 0;
  bit          responded [256];
  cpl_word_t   response [256];
  dreq_word_t  fetches [$];
  event        fetch_requested;
  bit [7:0]    expected_tag = 8'd0;
  int          fetch_count [PHASES] = '{0, 0};
  int          sent_count [PHASES] = '{0, 0};
  longint      last_fetch_cycle = -1;
  int          segment_beat = 0;

  // Rising edges are counted from 0 at 0.5 ns
  function automatic longint cycle_now();
    return longint'($rtoi($realtime));
  endfunction

  function automatic void fail(string message);
    faults++;
    if (messages < MESSAGE_LIMIT) begin
      $display("wrap: FAIL cycle %0d: %s", cycle_now(), message);
    end else if (messages == MESSAGE_LIMIT) begin
      $display("wrap: further faults counted only");
    end
    messages++;
  endfunction

  // Ticks that the engine has counted when it samples the time base at a rising edge
  function automatic longint ticks_at(longint cycle);
    if (cycle <= first_tick_cycle) begin
      return 0;
    end
    return (cycle - first_tick_cycle - 1) / TICK_CYCLES + 1;
  endfunction

  function automatic longint tick_start(longint count);
    return first_tick_cycle + 1 + TICK_CYCLES * (count - 1);
  endfunction

  function automatic int phase_of_handle(logic [43:0] handle);
    for (int phase = 0; phase < PHASES; phase++) begin
      if (handle == HANDLE[phase]) begin
        return phase;
      end
    end
    return -1;
  endfunction

  function automatic int phase_of_connection(logic [9:0] connection);
    for (int phase = 0; phase < PHASES; phase++) begin
      if (connection == CONNECTION[phase]) begin
        return phase;
      end
    end
    return -1;
  endfunction

  // Wait for the falling edge ahead of a rising edge
  task automatic go_to_cycle(longint cycle);
    if ($realtime < real'(cycle)) begin
      #(real'(cycle) - $realtime);
    end
  endtask

  task automatic wait_cycles(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // Check every tick of the time base
  initial begin
    logic [STAMP_BITS-1:0] previous;
    logic [STAMP_BITS-1:0] value;
    longint cycle;
    wait (reset_cycle >= 0);
    previous = dut.time_now;
    forever begin
      @(dut.time_now);
      cycle = cycle_now();
      value = dut.time_now;
      // Allow the two reset registers between the pin and the time base
      if (ticks_seen == 0) begin
        first_tick_cycle = cycle;
        $display("wrap: first tick %0d cycles after the first edge with rst_n high", cycle - reset_cycle);
        if ((cycle - reset_cycle < TICK_CYCLES) || (cycle - reset_cycle > TICK_CYCLES + 2)) begin
          fail($sformatf("first tick %0d cycles after reset, expected 256 to 258", cycle - reset_cycle));
        end
      end else if (cycle - last_tick_cycle != TICK_CYCLES) begin
        fail($sformatf("tick %0d came %0d cycles after the one before", value, cycle - last_tick_cycle));
      end
      if (value !== previous + 1'b1) begin
        fail($sformatf("time base went from %0d to %0d", previous, value));
      end
      if ((previous == STAMP_BITS'(TICKS - 1)) && (value == '0)) begin
        $display("wrap: time base wrapped from %0d to 0 at cycle %0d", previous, cycle);
      end else if ((value % 2048) == 0) begin
        $display("wrap: tick %0d at cycle %0d", value, cycle);
      end
      previous        = value;
      last_tick_cycle = cycle;
      ticks_seen++;
    end
  end

  // Watch the South port
  initial begin
    cpl_word_t word;
    forever begin
      wait (cpl_valid === 1'b1);
      @(posedge clk);
      word = cpl_data;
      if (word.kind == CPL_CONFIG) begin
        response[word.id[7:0]]  = word;
        responded[word.id[7:0]] = 1'b1;
      end else if (word.kind == CPL_ERROR) begin
        fail($sformatf("error word for register %h, connection %0d", word.id[7:0], word.connection));
      end else begin
        fail($sformatf("completion for command %0d, connection %0d", word.id, word.connection));
      end
      @(negedge clk);
    end
  end

  // Take the fetch requests
  initial begin
    dreq_word_t request;
    int phase;
    forever begin
      wait (dreq_valid === 1'b1);
      @(posedge clk);
      request = dreq_data;
      phase   = phase_of_handle(request.handle);
      if (phase < 0) begin
        fail($sformatf("fetch of handle %h, no resent PDU there", request.handle));
      end else begin
        fetch_count[phase]++;
      end
      if (request.length != 24'(LENGTH)) begin
        fail($sformatf("fetch length %0d", request.length));
      end
      if (request.tag != expected_tag) begin
        fail($sformatf("fetch tag %0d, expected %0d", request.tag, expected_tag));
      end
      if (request.reserved != '0) begin
        fail("dreq reserved bits not 0");
      end
      expected_tag++;
      last_fetch_cycle = cycle_now();
      fetches.push_back(request);
      -> fetch_requested;
      @(negedge clk);
    end
  end

  // Return each fetch in aligned host words
  initial begin
    dreq_word_t request;
    drsp_word_t beat;
    int beats;
    forever begin
      while (fetches.size() == 0) begin
        @(fetch_requested);
      end
      @(negedge clk);
      request = fetches[0];
      beats   = (int'(request.handle[4:0]) + int'(request.length) + 31) / 32;
      for (int index = 0; index < beats; index++) begin
        beat            = '0;
        beat.tag        = request.tag;
        beat.first      = (index == 0);
        beat.last       = (index == beats - 1);
        beat.first_byte = (index == 0) ? request.handle[4:0] : 5'd0;
        beat.byte_count = 6'((index == beats - 1) ? int'(request.length) - 32 * index : 32);
        for (int k = 0; k < 32; k++) begin
          beat.data[8 * k +: 8] = 8'(request.handle[15:0] + 16'(32 * index + k));
        end
        drsp_data  = beat;
        drsp_valid = 1'b1;
        do begin
          @(posedge clk);
        end while (!drsp_ready);
        @(negedge clk);
      end
      drsp_valid = 1'b0;
      drsp_data  = '0;
      void'(fetches.pop_front());
    end
  end

  // Check the resent segments on the East port
  initial begin
    seg_word_t word;
    int phase;
    forever begin
      wait (seg_valid === 1'b1);
      @(posedge clk);
      word  = seg_data;
      phase = phase_of_connection(word.connection);
      if (phase < 0) begin
        fail($sformatf("segment beat for connection %0d", word.connection));
      end else begin
        if (word.first != (segment_beat == 0)) begin
          fail($sformatf("segment beat %0d with first %0b", segment_beat, word.first));
        end
        if (word.first_sequence != START[phase] + seq_t'(32 * segment_beat)) begin
          fail($sformatf("segment beat %0d at sequence %h", segment_beat, word.first_sequence));
        end
        if (word.last) begin
          if (32 * segment_beat + int'(word.byte_count) != LENGTH) begin
            fail($sformatf("resent PDU of %0d bytes", 32 * segment_beat + int'(word.byte_count)));
          end
          sent_count[phase]++;
          segment_beat = 0;
        end else begin
          segment_beat++;
        end
      end
      @(negedge clk);
    end
  end

  function automatic bit [ACK_BITS-1:0] config_word(bit [3:0] opcode, bit [7:0] tag, bit [7:0] address,
                                                    bit [31:0] data, logic [9:0] connection,
                                                    seq_t initial_sequence);
    config_word_t word;
    word                  = '0;
    word.kind             = KIND_CONFIG;
    word.opcode           = opcode;
    word.tag              = tag;
    word.address          = address;
    word.write_data       = data;
    word.connection       = connection;
    word.initial_sequence = initial_sequence;
    return word;
  endfunction

  function automatic bit [APP_BITS-1:0] append_word(int phase, int index);
    append_word_t word;
    word                      = '0;
    word.connection           = CONNECTION[phase];
    word.record.start         = START[phase] + seq_t'(index * LENGTH);
    word.record.length        = 24'(LENGTH);
    word.record.header_length = 8'd8;
    word.record.command_id    = 16'(16 * phase + index);
    word.record.handle        = HANDLE[phase] + 44'(256 * index);
    return word;
  endfunction

  // Cumulative ACK at the first PDU, one block over the rest, so the first PDU is the hole
  function automatic bit [ACK_BITS-1:0] hole_ack(int phase);
    ack_word_t word;
    word                = '0;
    word.kind           = KIND_ACK;
    word.connection     = CONNECTION[phase];
    word.cumulative_ack = START[phase];
    word.block_count    = 3'd1;
    word.block[0].left  = START[phase] + seq_t'(LENGTH);
    word.block[0].right = START[phase] + seq_t'(PDUS * LENGTH);
    return word;
  endfunction

  // Present a word on the ACK port and wait until it moves
  task automatic send_ack_port(bit [ACK_BITS-1:0] word, output longint moved,
                               output logic [STAMP_BITS-1:0] time_seen);
    ack_data  = word;
    ack_valid = 1'b1;
    do begin
      @(posedge clk);
    end while (!ack_ready);
    moved     = cycle_now();
    time_seen = dut.time_now;
    @(negedge clk);
    ack_valid = 1'b0;
    ack_data  = '0;
  endtask

  task automatic send_append(bit [APP_BITS-1:0] word);
    app_data  = word;
    app_valid = 1'b1;
    do begin
      @(posedge clk);
    end while (!app_ready);
    @(negedge clk);
    app_valid = 1'b0;
    app_data  = '0;
  endtask

  // Send a configuration word and wait for its response
  task automatic configure(bit [3:0] opcode, bit [7:0] tag, bit [7:0] address, bit [31:0] data,
                           logic [9:0] connection, seq_t initial_sequence, output cpl_word_t word);
    longint moved;
    logic [STAMP_BITS-1:0] time_seen;
    int waited;
    responded[tag] = 1'b0;
    send_ack_port(config_word(opcode, tag, address, data, connection, initial_sequence), moved, time_seen);
    waited = 0;
    while (!responded[tag] && (waited < WAIT_LIMIT)) begin
      wait_cycles();
      waited++;
    end
    word = response[tag];
    if (!responded[tag]) begin
      fail($sformatf("no response to tag %0d", tag));
    end else if (word.status != STATUS_OK) begin
      fail($sformatf("response to tag %0d with status %0d", tag, word.status));
    end
  endtask

  task automatic set_holdoff(int value, bit [7:0] tag);
    cpl_word_t word;
    configure(OP_WRITE, tag, REG_HOLDOFF, 32'(value), '0, '0, word);
    configure(OP_READ, tag + 8'd1, REG_HOLDOFF, '0, '0, '0, word);
    if (word.read_data != 32'(value)) begin
      fail($sformatf("HOLDOFF reads %0d after a write of %0d", word.read_data, value));
    end
    $display("wrap: HOLDOFF %0d at tick %0d", word.read_data, dut.time_now);
  endtask

  // Send the same hole every 48 cycles and check each ACK's resend against the hold-off
  task automatic run_phase(int phase);
    bit                    resent;
    longint                stamp_cycle;
    logic [STAMP_BITS-1:0] stamp;
    longint                cycle;
    longint                moved;
    logic [STAMP_BITS-1:0] time_seen;
    logic [STAMP_BITS-1:0] now;
    logic [STAMP_BITS-1:0] elapsed;
    longint                distance;
    int                    fetches_before;
    int                    count;
    int                    place;
    int                    acks;
    int                    resends;
    int                    holdoff;
    bit                    due;

    holdoff     = HOLDOFF[phase];
    resent      = 1'b0;
    stamp       = '0;
    stamp_cycle = 0;
    acks        = 0;
    resends     = 0;
    $display("wrap: connection %0d, HOLDOFF %0d, ACKs from tick %0d to %0d", CONNECTION[phase], holdoff,
             FIRST_TICK[phase] % TICKS, LAST_TICK[phase] % TICKS);
    for (longint count_ticks = FIRST_TICK[phase]; count_ticks <= LAST_TICK[phase]; count_ticks++) begin
      for (place = (count_ticks == FIRST_TICK[phase]) ? FIRST_PLACE_INDEX[phase] : 0; place < PLACES; place++) begin
        cycle = tick_start(count_ticks) + FIRST_PLACE + PLACE_STEP * place;
        go_to_cycle(cycle);
        fetches_before = fetch_count[phase];
        send_ack_port(hole_ack(phase), moved, time_seen);
        acks++;
        now = STAMP_BITS'(ticks_at(moved));
        if (moved != cycle) begin
          fail($sformatf("hole ACK waited %0d cycles at the West port", moved - cycle));
        end
        if (time_seen !== now) begin
          fail($sformatf("time base %0d at the ACK, expected %0d", time_seen, now));
        end
        go_to_cycle(moved + FETCH_LATENCY + 8);
        count = fetch_count[phase] - fetches_before;

        // Judge by ticks and by the cycle window of the stamp's check
        elapsed  = now - stamp;
        distance = moved - stamp_cycle;
        due      = !resent || (int'(elapsed) > holdoff);
        if (count > 1) begin
          fail($sformatf("%0d resends from one ACK at tick %0d", count, now));
        end else if (count != int'(due)) begin
          fail($sformatf("%s at tick %0d, stamp %0d, (now - stamp) mod 8192 = %0d, HOLDOFF %0d",
                         due ? "no resend" : "repeat", now, stamp, elapsed, holdoff));
        end
        if (resent && (count > 0) && (distance < 256 * holdoff + 1)) begin
          fail($sformatf("repeat %0d cycles after the stamp's ACK, earliest %0d", distance, 256 * holdoff + 1));
        end
        if (resent && (count == 0) && (distance >= 256 * (holdoff + 1))) begin
          fail($sformatf("no repeat %0d cycles after the stamp's ACK, due by %0d", distance, 256 * (holdoff + 1)));
        end
        if ((count > 0) && (last_fetch_cycle - moved > FETCH_LATENCY)) begin
          fail($sformatf("fetch %0d cycles after the ACK", last_fetch_cycle - moved));
        end
        if (count > 0) begin
          if (resent) begin
            $display("wrap: repeat at tick %0d, cycle %0d, (now - stamp) mod 8192 = %0d, %0d cycles after the stamp",
                     now, moved, elapsed, distance);
          end else begin
            $display("wrap: first resend at tick %0d, cycle %0d", now, moved);
          end
          resent      = 1'b1;
          stamp       = now;
          stamp_cycle = moved;
          resends++;
        end
      end
    end

    // Let the last resend leave East
    wait_cycles(200);
    $display("wrap: %0d resends from %0d ACKs at HOLDOFF %0d, %0d left the East port", resends, acks, holdoff,
             sent_count[phase]);
    if (resends != EXPECTED_RESENDS[phase]) begin
      fail($sformatf("%0d resends at HOLDOFF %0d, expected %0d", resends, holdoff, EXPECTED_RESENDS[phase]));
    end
    if (sent_count[phase] != fetch_count[phase]) begin
      fail($sformatf("%0d fetches and %0d resent PDUs", fetch_count[phase], sent_count[phase]));
    end
  endtask

  initial begin
    cpl_word_t word;
    longint    end_cycle;
    longint    expected_ticks;

    // Reset and wait for the sweep
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    @(posedge clk);
    reset_cycle = cycle_now();
    @(negedge clk);
    wait_cycles(2);
    if (dut.time_now !== '0) begin
      fail($sformatf("time base %0d after reset", dut.time_now));
    end
    while (!(ack_ready && app_ready)) begin
      wait_cycles();
    end
    $display("wrap: sweep done at cycle %0d", cycle_now());

    // Set up both connections
    set_holdoff(HOLDOFF[0], 8'd1);
    for (int phase = 0; phase < PHASES; phase++) begin
      configure(OP_OPEN, 8'(10 + phase), '0, '0, CONNECTION[phase], START[phase], word);
      if (word.connection != CONNECTION[phase]) begin
        fail($sformatf("open response names connection %0d", word.connection));
      end
      for (int index = 0; index < PDUS; index++) begin
        send_append(append_word(phase, index));
      end
    end
    wait_cycles(100);
    $display("wrap: %0d PDUs appended on connections %0d and %0d at tick %0d", PDUS, CONNECTION[0],
             CONNECTION[1], dut.time_now);

    // Idle to the first wrap, then to the second
    go_to_cycle(tick_start(FIRST_TICK[0]) - 8);
    run_phase(0);
    set_holdoff(HOLDOFF[1], 8'd3);
    go_to_cycle(tick_start(FIRST_TICK[1]) - 8);
    run_phase(1);

    // Count the ticks of the whole run
    wait_cycles(TICK_CYCLES);
    end_cycle      = cycle_now();
    expected_ticks = ticks_at(end_cycle);
    $display("wrap: %0d ticks in %0d cycles, time base %0d", ticks_seen, end_cycle - reset_cycle, dut.time_now);
    if (ticks_seen != expected_ticks) begin
      fail($sformatf("%0d ticks seen, expected %0d", ticks_seen, expected_ticks));
    end
    if (dut.time_now !== STAMP_BITS'(ticks_at(end_cycle))) begin
      fail($sformatf("time base %0d, expected %0d", dut.time_now, STAMP_BITS'(ticks_at(end_cycle))));
    end

    if (faults == 0) begin
      $display("WRAP PASS");
    end else begin
      $error("wrap: %0d faults", faults);
      $display("WRAP FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(real'(WATCHDOG_CYCLES));
    $error("wrap: watchdog at cycle %0d", cycle_now());
    $display("WRAP FAIL");
    $finish;
  end

endmodule
