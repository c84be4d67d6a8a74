// Bromo-RTE retransmit engine

module bromo_rte
  import rte_pkg::*;
#(
  parameter int NUM_SLICES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ack_valid,
  output logic                   ack_ready,
  input  logic [ACK_BITS-1:0]    ack_data,
  input  logic                   app_valid,
  output logic                   app_ready,
  input  logic [APP_BITS-1:0]    app_data,
  output logic                   dreq_valid,
  input  logic                   dreq_ready,
  output logic [DREQ_BITS-1:0]   dreq_data,
  input  logic                   drsp_valid,
  output logic                   drsp_ready,
  input  logic [DRSP_BITS-1:0]   drsp_data,
  output logic                   seg_valid,
  input  logic                   seg_ready,
  output logic [SEG_BITS-1:0]    seg_data,
  output logic                   cpl_valid,
  input  logic                   cpl_ready,
  output logic [CPL_BITS-1:0]    cpl_data,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Reset and sweep state
  logic                  reset_pin;
  logic                  reset;
  logic                  reset_west;
  logic                  reset_north;
  logic                  reset_east;
  logic                  reset_south;
  logic [NUM_SLICES-1:0] swept;
  logic                  west_open;
  logic                  north_open;

  // West ACK port
  logic                  ack_skid_ready;
  logic                  ack_word_valid;
  logic                  ack_word_ready;
  ack_word_t             ack_word;
  logic [NUM_SLICES-1:0] ack_slice_valid;
  logic [NUM_SLICES-1:0] ack_slice_ready;
  slice_ack_t            ack_op;
  logic                  ack_drop_pulse;
  logic [9:0]            ack_drop_connection;

  // West append port
  logic                  app_word_ready;
  logic [NUM_SLICES-1:0][ORDER_BITS-1:0] app_order;
  logic [NUM_SLICES-1:0] app_ordered;
  logic [NUM_SLICES-1:0] app_slice_valid;
  logic [NUM_SLICES-1:0] app_slice_ready;
  slice_append_t         app_op;
  logic                  app_drop_pulse;
  logic [9:0]            app_drop_connection;

  // Configuration
  logic                                cfg_word_valid;
  logic                                cfg_word_ready;
  config_word_t                        cfg_word;
  logic [NUM_SLICES-1:0]               cfg_slice_valid;
  logic [NUM_SLICES-1:0]               cfg_slice_ready;
  slice_config_t                       cfg_op;
  logic                                rsp_valid;
  logic                                rsp_ready;
  cpl_word_t                           rsp;
  logic [NUM_SLICES-1:0][COUNTERS-1:0] event_pulse;
  logic [NUM_SLICES-1:0][9:0]          event_connection;
  logic [NUM_SLICES-1:0][2:0]          invalid_count;
  logic [NUM_SLICES-1:0][9:0]          hole_connection;
  logic [HOLDOFF_BITS-1:0]             holdoff;
  logic [STAMP_BITS-1:0]               time_now;

  // Resend path
  logic [NUM_SLICES-1:0] resend_valid;
  logic [NUM_SLICES-1:0] resend_ready;
  resend_t               resend [NUM_SLICES];
  logic [NUM_SLICES-1:0] resend_done;
  logic                  grant_valid;
  logic                  grant_ready;
  resend_t               grant;
  logic                  tag_drop_pulse;
  logic [4:0]            outstanding;

  // North and East ports
  logic                  dreq_word_valid;
  logic                  dreq_word_ready;
  dreq_word_t            dreq_word;
  logic                  dreq_skid_valid;
  logic                  drsp_skid_ready;
  logic                  drsp_word_valid;
  logic                  drsp_word_ready;
  drsp_word_t            drsp_word;
  logic                  seg_word_valid;
  logic                  seg_word_ready;
  seg_word_t             seg_word;
  logic                  seg_skid_valid;
  seg_word_t             seg_out;

  // South port
  logic [NUM_SLICES-1:0] cpl_slice_valid;
  logic [NUM_SLICES-1:0] cpl_slice_ready;
  cpl_word_t             cpl_slice [NUM_SLICES];
  logic                  cpl_word_valid;
  logic                  cpl_word_ready;
  cpl_word_t             cpl_word;
  logic                  cpl_skid_valid;

  logic                  unused_scan_in;

  // Register the reset twice
  always_ff @(posedge clk) begin
    reset_pin <= !rst_n;
    reset     <= reset_pin;
  end

  // Register the pin once more beside each edge's ports. Each copy equals
  // reset_pin, so the ports still close in the cycle after rst_n falls, and
  // no single register has to reach every port across the die.
  always_ff @(posedge clk) begin
    reset_west  <= !rst_n;
    reset_north <= !rst_n;
    reset_east  <= !rst_n;
    reset_south <= !rst_n;
  end

  // Open the ports after every sweep, from a register beside each edge. The
  // register also takes rst_n, so a ready falls in the cycle after rst_n falls.
  always_ff @(posedge clk) begin
    west_open  <= rst_n && !reset_pin && (&swept);
    north_open <= rst_n && !reset_pin && (&swept);
  end

  // West ACK port register
  rte_skid #(
    .WIDTH (ACK_BITS)
  ) u_ack_port (
    .clk       (clk),
    .reset     (reset_west),
    .in_valid  (ack_valid && west_open),
    .in_ready  (ack_skid_ready),
    .in_data   (ack_data),
    .out_valid (ack_word_valid),
    .out_ready (ack_word_ready),
    .out_data  (ack_word)
  );

  assign ack_ready = ack_skid_ready && west_open;

  rte_ack_ingress #(
    .NUM_SLICES (NUM_SLICES)
  ) u_ack_ingress (
    .clk             (clk),
    .reset           (reset),
    .in_valid        (ack_word_valid && !reset_west),
    .in_ready        (ack_word_ready),
    .in_data         (ack_word),
    .slice_valid     (ack_slice_valid),
    .slice_ready     (ack_slice_ready),
    .slice_op        (ack_op),
    .cfg_valid       (cfg_word_valid),
    .cfg_ready       (cfg_word_ready),
    .cfg_word        (cfg_word),
    .drop_pulse      (ack_drop_pulse),
    .drop_connection (ack_drop_connection)
  );

  // Find an open or close entering the ACK ingress
  /* verilator lint_off UNUSEDSIGNAL */
  config_word_t ack_config;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         west_mark;
  logic [9:0]   west_mark_connection;

  assign ack_config = config_word_t'(ack_word);
  assign west_mark = ack_word_valid && !reset_west && ack_word_ready && (ack_config.kind == KIND_CONFIG)
                     && ((ack_config.opcode == OP_OPEN) || (ack_config.opcode == OP_CLOSE));
  assign west_mark_connection = ack_config.connection;

  // Note each open or close of a present connection that the ACK port takes.
  // The fields are copied from the pins every cycle, so no logic sits on them.
  /* verilator lint_off UNUSEDSIGNAL */
  config_word_t                          ack_pin_config;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                                  ack_taken;
  logic                                  ack_taken_config;
  logic [3:0]                            ack_taken_opcode;
  logic [1:0]                            ack_taken_slice;
  logic [NUM_SLICES-1:0]                 config_taken;
  logic [NUM_SLICES-1:0][ORDER_BITS-1:0] config_issued;

  assign ack_pin_config = config_word_t'(ack_data);

  always_ff @(posedge clk) begin
    ack_taken        <= ack_valid && ack_ready;
    ack_taken_config <= (ack_pin_config.kind == KIND_CONFIG);
    ack_taken_opcode <= ack_pin_config.opcode;
    ack_taken_slice  <= ack_pin_config.connection[9:8];
  end

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      config_taken[s] = ack_taken && ack_taken_config && (ack_taken_slice == 2'(s))
                        && ((ack_taken_opcode == OP_OPEN) || (ack_taken_opcode == OP_CLOSE));
    end
  end

  // West append port register and dispatch
  rte_append_ingress #(
    .NUM_SLICES (NUM_SLICES)
  ) u_append_ingress (
    .clk             (clk),
    .reset           (reset_west),
    .in_valid        (app_valid && west_open),
    .in_ready        (app_word_ready),
    .in_data         (append_word_t'(app_data)),
    .mark            (west_mark),
    .mark_connection (west_mark_connection),
    .config_taken    (config_taken),
    .config_issued   (config_issued),
    .slice_valid     (app_slice_valid),
    .slice_ready     (app_slice_ready),
    .slice_op        (app_op),
    .slice_order     (app_order),
    .slice_ordered   (app_ordered),
    .drop_pulse      (app_drop_pulse),
    .drop_connection (app_drop_connection)
  );

  assign app_ready = app_word_ready && west_open;

  // Configuration registers
  rte_cfg_decoder #(
    .NUM_SLICES (NUM_SLICES)
  ) u_cfg_decoder (
    .clk                    (clk),
    .reset                  (reset),
    .cfg_valid              (cfg_word_valid),
    .cfg_ready              (cfg_word_ready),
    .cfg_word               (cfg_word),
    .slice_valid            (cfg_slice_valid),
    .slice_ready            (cfg_slice_ready),
    .slice_op               (cfg_op),
    .rsp_valid              (rsp_valid),
    .rsp_ready              (rsp_ready),
    .rsp                    (rsp),
    .slice_event_pulse      (event_pulse),
    .slice_event_connection (event_connection),
    .slice_invalid_count    (invalid_count),
    .slice_hole_connection  (hole_connection),
    .ack_drop_pulse         (ack_drop_pulse),
    .ack_drop_connection    (ack_drop_connection),
    .app_drop_pulse         (app_drop_pulse),
    .app_drop_connection    (app_drop_connection),
    .tag_drop_pulse         (tag_drop_pulse),
    .outstanding            (outstanding),
    .holdoff                (holdoff),
    .time_now               (time_now)
  );

  // Slice array
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    rte_slice #(
      .SLICE_INDEX (s)
    ) u_slice (
      .clk              (clk),
      .reset_pin        (reset_pin),
      .scan_en          (scan_en),
      .ack_valid        (ack_slice_valid[s]),
      .ack_ready        (ack_slice_ready[s]),
      .ack_op           (ack_op),
      .app_valid        (app_slice_valid[s]),
      .app_ready        (app_slice_ready[s]),
      .app_op           (app_op),
      .app_order        (app_order[s]),
      .app_ordered      (app_ordered[s]),
      .cfg_valid        (cfg_slice_valid[s]),
      .cfg_ready        (cfg_slice_ready[s]),
      .cfg_op           (cfg_op),
      .config_issued    (config_issued[s]),
      .resend_valid     (resend_valid[s]),
      .resend_ready     (resend_ready[s]),
      .resend           (resend[s]),
      .resend_done      (resend_done[s]),
      .cpl_valid        (cpl_slice_valid[s]),
      .cpl_ready        (cpl_slice_ready[s]),
      .cpl              (cpl_slice[s]),
      .holdoff          (holdoff),
      .time_now         (time_now),
      .event_pulse      (event_pulse[s]),
      .event_connection (event_connection[s]),
      .invalid_count    (invalid_count[s]),
      .hole_connection  (hole_connection[s]),
      .swept            (swept[s])
    );
  end

  // Resend arbitration and building
  rte_resend_arbiter #(
    .NUM_SLICES (NUM_SLICES)
  ) u_arbiter (
    .clk         (clk),
    .reset       (reset),
    .req_valid   (resend_valid),
    .req_ready   (resend_ready),
    .req         (resend),
    .grant_valid (grant_valid),
    .grant_ready (grant_ready),
    .grant       (grant)
  );

  rte_resend_builder #(
    .NUM_SLICES (NUM_SLICES)
  ) u_builder (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .req_valid      (grant_valid),
    .req_ready      (grant_ready),
    .req            (grant),
    .dreq_valid     (dreq_word_valid),
    .dreq_ready     (dreq_word_ready),
    .dreq           (dreq_word),
    .drsp_valid     (drsp_word_valid && !reset_north),
    .drsp_ready     (drsp_word_ready),
    .drsp           (drsp_word),
    .seg_valid      (seg_word_valid),
    .seg_ready      (seg_word_ready),
    .seg            (seg_word),
    .tag_drop_pulse (tag_drop_pulse),
    .outstanding    (outstanding)
  );

  // North request port register
  rte_skid #(
    .WIDTH (DREQ_BITS)
  ) u_dreq_port (
    .clk       (clk),
    .reset     (reset_north),
    .in_valid  (dreq_word_valid),
    .in_ready  (dreq_word_ready),
    .in_data   (dreq_word),
    .out_valid (dreq_skid_valid),
    .out_ready (dreq_ready),
    .out_data  (dreq_data)
  );

  assign dreq_valid = dreq_skid_valid && !reset_north;

  // North data port register
  rte_skid #(
    .WIDTH (DRSP_BITS)
  ) u_drsp_port (
    .clk       (clk),
    .reset     (reset_north),
    .in_valid  (drsp_valid && north_open),
    .in_ready  (drsp_skid_ready),
    .in_data   (drsp_data),
    .out_valid (drsp_word_valid),
    .out_ready (drsp_word_ready),
    .out_data  (drsp_word)
  );

  assign drsp_ready = drsp_skid_ready && north_open;

  // East segment port register
  rte_skid #(
    .WIDTH (SEG_BITS)
  ) u_seg_port (
    .clk       (clk),
    .reset     (reset_east),
    .in_valid  (seg_word_valid),
    .in_ready  (seg_word_ready),
    .in_data   (seg_word),
    .out_valid (seg_skid_valid),
    .out_ready (seg_ready),
    .out_data  (seg_out)
  );

  assign seg_valid = seg_skid_valid && !reset_east;
  assign seg_data = seg_out;

  // Count a resend done at its last beat
  always_ff @(posedge clk) begin
    if (reset) begin
      resend_done <= '0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        resend_done[s] <= seg_valid && seg_ready && seg_out.last
                          && (seg_out.connection[9:8] == 2'(s));
      end
    end
  end

  // South port merge and register
  rte_cpl_egress #(
    .NUM_SLICES (NUM_SLICES)
  ) u_cpl_egress (
    .clk         (clk),
    .reset       (reset),
    .slice_valid (cpl_slice_valid),
    .slice_ready (cpl_slice_ready),
    .slice_cpl   (cpl_slice),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp         (rsp),
    .out_valid   (cpl_word_valid),
    .out_ready   (cpl_word_ready),
    .out         (cpl_word)
  );

  rte_skid #(
    .WIDTH (CPL_BITS)
  ) u_cpl_port (
    .clk       (clk),
    .reset     (reset_south),
    .in_valid  (cpl_word_valid),
    .in_ready  (cpl_word_ready),
    .in_data   (cpl_word),
    .out_valid (cpl_skid_valid),
    .out_ready (cpl_ready),
    .out_data  (cpl_data)
  );

  assign cpl_valid = cpl_skid_valid && !reset_south;

  // Tie off the scan chains
  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

endmodule
