// Lens distortion and shading corrector, top level.
module aachen_ldc import ldc_pkg::*; (
  // clocks, resets and test
  input  logic          core_clk,
  input  logic          cfg_clk,
  input  logic          core_rst_n,
  input  logic          cfg_rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,            // chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out,

  // AXI4 read master
  output logic [3:0]    m_axi_arid,
  output logic [39:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  output logic [3:0]    m_axi_arcache,
  output logic [2:0]    m_axi_arprot,
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  input  logic [3:0]    m_axi_rid,
  input  logic [127:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,

  // AXI4-Stream output
  output logic [63:0]   m_axis_tdata,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic          m_axis_tlast,
  output logic          m_axis_tuser,

  // AXI4-Lite slave
  input  logic [15:0]   s_axil_awaddr,
  input  logic [2:0]    s_axil_awprot,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [15:0]   s_axil_araddr,
  input  logic [2:0]    s_axil_arprot,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic          irq
);

  assign scan_out = '0;

  // RESETS
  logic core_rst;
  logic cfg_rst;

  ldc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  ldc_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (test_mode),
    .rst       (cfg_rst)
  );

  // RESET DISTRIBUTION
  // Every core unit and port group takes its own registered copy of the
  // synchronized reset, so no single flip-flop drives the whole domain. The
  // keep attribute stops synthesis from merging the equal registers. A port's
  // ready and valid are gated by the port group's copy, which changes on the
  // same edge as the copies of the units behind it.
  localparam int RESET_CONTROL     = 0;    // gate requests and config status
  localparam int RESET_RASTER      = 1;
  localparam int RESET_WALKER      = 2;    // one for each lane
  localparam int RESET_INTERP      = 4;
  localparam int RESET_ADDRESS     = 6;
  localparam int RESET_LOOKAHEAD   = 8;
  localparam int RESET_MESH        = 9;
  localparam int RESET_TAG         = 10;
  localparam int RESET_FILL        = 11;
  localparam int RESET_BANK        = 12;
  localparam int RESET_CROSSBAR    = 13;
  localparam int RESET_FILTER      = 14;   // one for each lane
  localparam int RESET_STREAM      = 16;
  localparam int RESET_BIST        = 17;
  localparam int RESET_AXI_PORT    = 18;
  localparam int RESET_STREAM_PORT = 19;
  localparam int RESET_COPIES      = 20;

  logic [RESET_COPIES-1:0] unit_rst;

  for (genvar copy = 0; copy < RESET_COPIES; copy++) begin : g_reset_copy
    logic copy_rst;

    (* keep *) always_ff @(posedge core_clk) begin
      copy_rst <= core_rst;
    end

    assign unit_rst[copy] = copy_rst;
  end

  // CONFIGURATION
  logic          frame_cmd_valid;
  frame_params_t frame_cmd_params;
  logic          frame_cmd_take;
  logic          frame_done;
  logic          frame_running;
  logic          running_half;
  logic          mesh_req;
  logic          mesh_we;
  logic          mesh_half;
  logic [8:0]    mesh_word;
  logic [127:0]  mesh_wdata;
  logic          mesh_ack;
  logic [127:0]  mesh_rdata;
  logic [5:0]    tile_parity_count;
  logic [3:0]    mesh_parity_count;
  logic          axi_error_event;
  logic          bist_start;
  logic          bist_running;
  logic          bist_done;
  logic [11:0]   bist_fail;

  ldc_config u_config (
    .clk               (cfg_clk),
    .rst               (cfg_rst),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awprot     (s_axil_awprot),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arprot     (s_axil_arprot),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .irq               (irq),
    .frame_cmd_valid   (frame_cmd_valid),
    .frame_cmd_params  (frame_cmd_params),
    .frame_cmd_take    (frame_cmd_take),
    .frame_done        (frame_done),
    .frame_running     (frame_running),
    .running_half      (running_half),
    .core_in_reset     (unit_rst[RESET_CONTROL]),
    .mesh_req          (mesh_req),
    .mesh_we           (mesh_we),
    .mesh_half         (mesh_half),
    .mesh_word         (mesh_word),
    .mesh_wdata        (mesh_wdata),
    .mesh_ack          (mesh_ack),
    .mesh_rdata        (mesh_rdata),
    .tile_parity_count (tile_parity_count),
    .mesh_parity_count (mesh_parity_count),
    .axi_error_event   (axi_error_event),
    .bist_start        (bist_start),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // CLOCK GATES
  // The enables are registered on the free-running clock. A gate opens two
  // edges after its condition appears, so every request that wakes a unit is
  // held until the unit has seen it (bist_pending holds the start pulse).
  // The enables take the synchronized reset, one edge ahead of the unit
  // copies, so every gate is open on each edge where its units see reset.
  logic pipe_clk;
  logic cache_clk;
  logic mesh_clk;
  logic bist_clk;
  logic pipe_enable;
  logic cache_enable;
  logic mesh_enable;
  logic bist_enable;
  logic bist_pending;
  logic bist_busy;
  logic frame_in_flight;
  logic cache_idle;
  logic mesh_busy;

  assign bist_busy = bist_start || bist_pending || bist_running;
  assign frame_in_flight = frame_cmd_valid || frame_running;

  always_ff @(posedge core_clk) begin
    if (unit_rst[RESET_CONTROL]) begin
      bist_pending <= 1'b0;
    end else if (bist_start) begin
      bist_pending <= 1'b1;
    end else if (bist_running) begin
      bist_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    pipe_enable <= core_rst || frame_in_flight;
    cache_enable <= core_rst || frame_in_flight || !cache_idle || bist_busy;
    mesh_enable <= core_rst || frame_in_flight || mesh_req || mesh_ack || bist_busy || mesh_busy;
    bist_enable <= core_rst || bist_busy;
  end

  ldc_clock_gate u_gate_pipe (
    .clk         (core_clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  ldc_clock_gate u_gate_cache (
    .clk         (core_clk),
    .enable      (cache_enable),
    .test_enable (scan_en),
    .gated_clk   (cache_clk)
  );

  ldc_clock_gate u_gate_mesh (
    .clk         (core_clk),
    .enable      (mesh_enable),
    .test_enable (scan_en),
    .gated_clk   (mesh_clk)
  );

  ldc_clock_gate u_gate_bist (
    .clk         (core_clk),
    .enable      (bist_enable),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // MEMORY TEST
  logic               bist_mode;
  logic               bist_ce;
  logic               bist_we;
  logic [7:0]         bist_addr;
  logic [127:0]       bist_wdata;
  logic [8*128-1:0]   tile_bist_rdata;
  logic [4*128-1:0]   mesh_bist_rdata;

  ldc_bist u_bist (
    .clk        (bist_clk),
    .rst        (unit_rst[RESET_BIST]),
    .start      (bist_pending),
    .running    (bist_running),
    .done       (bist_done),
    .fail       (bist_fail),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_rdata ({mesh_bist_rdata, tile_bist_rdata})
  );

  // FRAME CONTROL AND RASTER
  frame_params_t params;
  logic          invalidate;
  logic          start;
  logic          frame_sent;
  logic [11:0]   src_x_max;
  logic [11:0]   src_y_max;
  logic          step_enable;
  logic          raster_valid;
  logic [11:0]   raster_x;
  logic [11:0]   raster_y;
  logic          raster_line_first;
  logic          raster_line_last;
  logic          raster_frame_first;
  logic          raster_frame_last;
  logic [15:0]   raster_line_index;
  logic          pair_hold;
  logic [1:0]    walker_ready;
  logic          lead_done;
  logic          lookahead_run;
  logic          lookahead_stopped;

  assign step_enable = !pair_hold && (&walker_ready);

  ldc_raster u_raster (
    .clk              (core_clk),
    .rst              (unit_rst[RESET_RASTER]),
    .frame_cmd_valid  (frame_cmd_valid),
    .frame_cmd_params (frame_cmd_params),
    .frame_cmd_take   (frame_cmd_take),
    .frame_done       (frame_done),
    .frame_running    (frame_running),
    .running_half     (running_half),
    .bist_busy        (bist_busy),
    .cache_idle       (cache_idle),
    .mesh_idle        (!mesh_busy),
    .frame_sent       (frame_sent),
    .lead_done        (lead_done),
    .lookahead_stopped (lookahead_stopped),
    .lookahead_run    (lookahead_run),
    .invalidate       (invalidate),
    .start            (start),
    .params           (params),
    .src_x_max        (src_x_max),
    .src_y_max        (src_y_max),
    .step_enable      (step_enable),
    .pair_valid       (raster_valid),
    .pair_x           (raster_x),
    .pair_y           (raster_y),
    .line_first       (raster_line_first),
    .line_last        (raster_line_last),
    .frame_first      (raster_frame_first),
    .frame_last       (raster_frame_last),
    .line_index       (raster_line_index)
  );

  // LANES
  // The pair marks ride in the lanes' side fields: frame_first and
  // frame_last in lane 0, line_last in lane 1.
  logic [5:0]          read_valid;
  logic [5:0][8:0]     read_word;
  logic [5:0]          read_grant;
  logic [5:0]          return_valid;
  logic [5:0]          return_macro;
  logic [1:0][123:0]   return_vertices;
  lane_request_t [1:0] lane_request;
  logic [1:0]          lane_valid;
  logic [1:0]          lane0_marks;
  logic                lane1_marks;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    localparam int SIDE_BITS = (lane == 0) ? 2 : 1;

    logic [SIDE_BITS-1:0] raster_side;
    logic                 walk_valid;
    logic [11:0]          walk_x;
    logic [11:0]          walk_y;
    logic [15:0]          walk_weight0;
    logic [15:0]          walk_weight1;
    logic [61:0]          walk_base;
    logic [66:0]          walk_delta0;
    logic [66:0]          walk_delta1;
    logic [SIDE_BITS-1:0] walk_side;
    logic                 value_valid;
    logic [61:0]          value;
    logic [11:0]          value_x;
    logic [11:0]          value_y;
    logic [SIDE_BITS-1:0] value_side;
    logic [SIDE_BITS-1:0] request_side;

    if (lane == 0) begin : g_even
      assign raster_side = {raster_frame_first, raster_frame_last};
      assign lane0_marks = request_side;
    end else begin : g_odd
      assign raster_side = raster_line_last;
      assign lane1_marks = request_side;
    end

    ldc_walker #(
      .VERTEX_BITS  (62),
      .SIDE_BITS    (SIDE_BITS),
      .FIRST_OFFSET (lane),
      .LAST_OFFSET  (2 - lane)
    ) u_walker (
      .clk             (pipe_clk),
      .rst             (unit_rst[RESET_WALKER + lane]),
      .start           (start),
      .stop            (1'b0),
      .out_width       (params.out_width),
      .out_height      (params.out_height),
      .stripe_width    (params.stripe_width),
      .pitch_x_log2    (params.pitch_x_log2),
      .pitch_y_log2    (params.pitch_y_log2),
      .mesh_columns    (params.mesh_columns),
      .in_valid        (raster_valid),
      .in_x            (raster_x | 12'(lane)),
      .in_y            (raster_y),
      .in_line_first   (raster_line_first),
      .in_line_last    (raster_line_last),
      .in_side         (raster_side),
      .hold            (pair_hold),
      .partner_ready   (walker_ready[1-lane]),
      .ready           (walker_ready[lane]),
      .out_valid       (walk_valid),
      .out_x           (walk_x),
      .out_y           (walk_y),
      .out_weight0     (walk_weight0),
      .out_weight1     (walk_weight1),
      .out_base        (walk_base),
      .out_delta0      (walk_delta0),
      .out_delta1      (walk_delta1),
      .out_side        (walk_side),
      .read_valid      (read_valid[2*lane +: 2]),
      .read_word       (read_word[2*lane +: 2]),
      .read_grant      (read_grant[2*lane +: 2]),
      .return_valid    (return_valid[2*lane +: 2]),
      .return_macro    (return_macro[2*lane +: 2]),
      .return_vertices (return_vertices)
    );

    ldc_interp #(
      .VALUE_BITS (62),
      .SIDE_BITS  (24 + SIDE_BITS)
    ) u_interp (
      .clk        (pipe_clk),
      .rst        (unit_rst[RESET_INTERP + lane]),
      .start      (start),
      .hold       (pair_hold),
      .in_valid   (walk_valid),
      .in_weight0 (walk_weight0),
      .in_weight1 (walk_weight1),
      .in_base    (walk_base),
      .in_delta0  (walk_delta0),
      .in_delta1  (walk_delta1),
      .in_side    ({walk_x, walk_y, walk_side}),
      .out_valid  (value_valid),
      .out_value  (value),
      .out_side   ({value_x, value_y, value_side})
    );

    ldc_address #(
      .SIDE_BITS (SIDE_BITS)
    ) u_address (
      .clk         (pipe_clk),
      .rst         (unit_rst[RESET_ADDRESS + lane]),
      .hold        (pair_hold),
      .src_x_max   (src_x_max),
      .src_y_max   (src_y_max),
      .in_valid    (value_valid),
      .in_x        (value_x),
      .in_y        (value_y),
      .in_value    (value),
      .in_side     (value_side),
      .out_valid   (lane_valid[lane]),
      .out_request (lane_request[lane]),
      .out_side    (request_side)
    );
  end

  // LOOKAHEAD
  logic       probe_valid;
  logic [7:0] probe_tile_x;
  logic [8:0] probe_tile_y;
  logic [5:0] probe_line;
  logic       probe_ready;

  ldc_lookahead u_lookahead (
    .clk             (pipe_clk),
    .rst             (unit_rst[RESET_LOOKAHEAD]),
    .start           (start),
    .run             (lookahead_run),
    .stopped         (lookahead_stopped),
    .out_width       (params.out_width),
    .out_height      (params.out_height),
    .stripe_width    (params.stripe_width),
    .pitch_x_log2    (params.pitch_x_log2),
    .pitch_y_log2    (params.pitch_y_log2),
    .mesh_columns    (params.mesh_columns),
    .src_x_max       (src_x_max),
    .src_y_max       (src_y_max),
    .main_line_index (raster_line_index),
    .read_valid      (read_valid[5:4]),
    .read_word       (read_word[5:4]),
    .read_grant      (read_grant[5:4]),
    .return_valid    (return_valid[5:4]),
    .return_macro    (return_macro[5:4]),
    .return_vertices (return_vertices),
    .probe_valid     (probe_valid),
    .probe_tile_x    (probe_tile_x),
    .probe_tile_y    (probe_tile_y),
    .probe_line      (probe_line),
    .probe_ready     (probe_ready),
    .lead_done       (lead_done)
  );

  // MESH STORE
  ldc_mesh_store u_mesh_store (
    .clk                 (mesh_clk),
    .rst                 (unit_rst[RESET_MESH]),
    .active_half         (params.mesh_half),
    .read_valid          (read_valid),
    .read_word           (read_word),
    .read_grant          (read_grant),
    .return_valid        (return_valid),
    .return_macro        (return_macro),
    .return_vertices     (return_vertices),
    .mesh_parity_count   (mesh_parity_count),
    .busy                (mesh_busy),
    .mesh_req            (mesh_req),
    .mesh_we             (mesh_we),
    .mesh_half           (mesh_half),
    .mesh_word           (mesh_word),
    .mesh_wdata          (mesh_wdata),
    .mesh_ack            (mesh_ack),
    .mesh_rdata          (mesh_rdata),
    .bist_mode           (bist_mode),
    .bist_ce             (bist_ce),
    .bist_we             (bist_we),
    .bist_addr           (bist_addr),
    .bist_wdata          (bist_wdata),
    .bist_rdata          (mesh_bist_rdata)
  );

  // TILE CACHE
  logic          pair_valid;
  pair_request_t pair;
  logic          stream_hold;
  logic          pixels_valid;
  pair_pixels_t  pixels;

  assign pair_valid = (&lane_valid) && !pair_hold;
  assign pair.lane0 = lane_request[0];
  assign pair.lane1 = lane_request[1];
  assign pair.marks.frame_first = lane0_marks[1];
  assign pair.marks.frame_last = lane0_marks[0];
  assign pair.marks.line_last = lane1_marks;

  ldc_tile_cache u_tile_cache (
    .clk               (cache_clk),
    .tag_rst           (unit_rst[RESET_TAG]),
    .fill_rst          (unit_rst[RESET_FILL]),
    .bank_rst          (unit_rst[RESET_BANK]),
    .crossbar_rst      (unit_rst[RESET_CROSSBAR]),
    .port_rst          (unit_rst[RESET_AXI_PORT]),
    .params            (params),
    .invalidate        (invalidate),
    .cache_idle        (cache_idle),
    .pair_valid        (pair_valid),
    .pair              (pair),
    .pair_hold         (pair_hold),
    .probe_valid       (probe_valid),
    .probe_tile_x      (probe_tile_x),
    .probe_tile_y      (probe_tile_y),
    .probe_line        (probe_line),
    .probe_ready       (probe_ready),
    .raster_line       (raster_line_index[5:0]),
    .stream_hold       (stream_hold),
    .pixels_valid      (pixels_valid),
    .pixels            (pixels),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arcache     (m_axi_arcache),
    .m_axi_arprot      (m_axi_arprot),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .tile_parity_count (tile_parity_count),
    .axi_error_event   (axi_error_event),
    .bist_mode         (bist_mode),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_rdata        (tile_bist_rdata)
  );

  // FILTERS AND STREAM
  logic [1:0]   result_lane_valid;
  pair_result_t result;
  logic [1:0]   result_frame_marks;
  logic         result_line_last;

  ldc_filter #(
    .SIDE_BITS (2)
  ) u_filter_0 (
    .clk        (pipe_clk),
    .rst        (unit_rst[RESET_FILTER]),
    .strength_r (params.strength_r),
    .strength_g (params.strength_g),
    .strength_b (params.strength_b),
    .in_valid   (pixels_valid),
    .in_lane    (pixels.lane0),
    .in_side    ({pixels.marks.frame_first, pixels.marks.frame_last}),
    .out_valid  (result_lane_valid[0]),
    .out_pixel  (result.pixel0),
    .out_side   (result_frame_marks)
  );

  ldc_filter #(
    .SIDE_BITS (1)
  ) u_filter_1 (
    .clk        (pipe_clk),
    .rst        (unit_rst[RESET_FILTER + 1]),
    .strength_r (params.strength_r),
    .strength_g (params.strength_g),
    .strength_b (params.strength_b),
    .in_valid   (pixels_valid),
    .in_lane    (pixels.lane1),
    .in_side    (pixels.marks.line_last),
    .out_valid  (result_lane_valid[1]),
    .out_pixel  (result.pixel1),
    .out_side   (result_line_last)
  );

  assign result.marks.frame_first = result_frame_marks[1];
  assign result.marks.frame_last = result_frame_marks[0];
  assign result.marks.line_last = result_line_last;

  ldc_stream u_stream (
    .clk           (pipe_clk),
    .rst           (unit_rst[RESET_STREAM]),
    .port_rst      (unit_rst[RESET_STREAM_PORT]),
    .result_valid  (&result_lane_valid),
    .result        (result),
    .stream_hold   (stream_hold),
    .frame_sent    (frame_sent),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

endmodule
