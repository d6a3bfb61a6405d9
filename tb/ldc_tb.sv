module ldc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [15:0] ID              = 16'h0000;
  localparam logic [15:0] CONTROL         = 16'h0004;
  localparam logic [15:0] STATUS          = 16'h0008;
  localparam logic [15:0] IRQ_STATUS      = 16'h000C;
  localparam logic [15:0] IRQ_ENABLE      = 16'h0010;
  localparam logic [15:0] ERROR_STATUS    = 16'h0014;
  localparam logic [15:0] AXI_ERROR_COUNT = 16'h0018;
  localparam logic [15:0] PARITY_COUNT    = 16'h001C;
  localparam logic [15:0] SRC_BASE_LO     = 16'h0020;
  localparam logic [15:0] SRC_BASE_HI     = 16'h0024;
  localparam logic [15:0] SRC_STRIDE      = 16'h0028;
  localparam logic [15:0] SRC_SIZE        = 16'h002C;
  localparam logic [15:0] OUT_SIZE        = 16'h0030;
  localparam logic [15:0] STRIPE_WIDTH    = 16'h0034;
  localparam logic [15:0] MESH_GEOMETRY   = 16'h0038;
  localparam logic [15:0] STRENGTH_R      = 16'h003C;
  localparam logic [15:0] STRENGTH_G      = 16'h0040;
  localparam logic [15:0] STRENGTH_B      = 16'h0044;
  localparam logic [15:0] FRAME_CMD       = 16'h0048;
  localparam logic [15:0] FRAME_COUNT     = 16'h004C;
  localparam logic [15:0] BIST_RESULT     = 16'h0050;
  localparam logic [15:0] MESH_WINDOW     = 16'h8000;
  localparam logic [15:0] MESH_HALF_SIZE  = 16'h2000;

  localparam logic [31:0] ID_VALUE        = 32'h4C44_0100;
  localparam logic [31:0] STRENGTH_RESET  = 32'h0000_0100;

  localparam logic [1:0]  OKAY            = 2'b00;
  localparam logic [1:0]  SLVERR          = 2'b10;

  // STATUS and interrupt bits
  localparam logic [31:0] RUNNING         = 32'h001;
  localparam logic [31:0] QUEUE_FULL      = 32'h008;
  localparam logic [31:0] BIST_RUNNING    = 32'h010;
  localparam logic [31:0] BIST_DONE       = 32'h020;
  localparam logic [31:0] BIST_FAILED     = 32'h040;
  localparam logic [31:0] IRQ_FRAME       = 32'h1;
  localparam logic [31:0] IRQ_ERROR       = 32'h2;
  localparam logic [31:0] IRQ_BIST        = 32'h4;

  // case file markers
  localparam logic [47:0] BLOCK_END       = 48'hFFFF_FFFF_FFFF;
  localparam logic [47:0] BLOCK_END_IDLE  = 48'hFFFE_0000_0000;
  localparam logic [47:0] FILE_END        = 48'hFFFD_0000_0000;
  localparam logic [63:0] NO_LINE         = 64'hFFFF_FFFF_FFFF_FFFF;

  localparam int WRITES_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 524288;
  localparam int ERROR_LIMIT  = 40;
  localparam int RREADY_LOW_LIMIT = 17;

  // CLOCKS
  // cfg_clk toggles on every core_clk rising edge in the same process, so its
  // rising edges fall exactly on core_clk rising edges. sample_clk rises a
  // quarter period before each core_clk rising edge, where the bench models
  // sample the ports.
  real    period_ns;
  logic   core_clk;
  logic   cfg_clk;
  logic   sample_clk;
  longint core_edges;

  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    sample_clk = 1'b0;
    core_edges = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    #(period_ns);
    forever begin
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      sample_clk = 1'b0;
      core_edges = core_edges + 1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 4.0);
      sample_clk = 1'b1;
      #(period_ns / 4.0);
    end
  end

  // DUT
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic         m_axis_tuser;

  logic [15:0]  s_axil_awaddr;
  logic [2:0]   s_axil_awprot;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [15:0]  s_axil_araddr;
  logic [2:0]   s_axil_arprot;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         irq;

  aachen_ldc dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq)
  );

  // BENCH MODELS
  ldc_axi_memory u_memory (
    .core_clk   (core_clk),
    .sample_clk (sample_clk),
    .rst_n      (core_rst_n),
    .arid       (m_axi_arid),
    .araddr     (m_axi_araddr),
    .arlen      (m_axi_arlen),
    .arsize     (m_axi_arsize),
    .arburst    (m_axi_arburst),
    .arcache    (m_axi_arcache),
    .arprot     (m_axi_arprot),
    .arvalid    (m_axi_arvalid),
    .arready    (m_axi_arready),
    .rid        (m_axi_rid),
    .rdata      (m_axi_rdata),
    .rresp      (m_axi_rresp),
    .rlast      (m_axi_rlast),
    .rvalid     (m_axi_rvalid),
    .rready     (m_axi_rready)
  );

  ldc_stream_monitor #(.DEPTH(EXPECT_DEPTH)) u_stream (
    .core_clk   (core_clk),
    .sample_clk (sample_clk),
    .rst_n      (core_rst_n),
    .tdata      (m_axis_tdata),
    .tvalid     (m_axis_tvalid),
    .tlast      (m_axis_tlast),
    .tuser      (m_axis_tuser),
    .tready     (m_axis_tready)
  );

  ldc_axil_master u_host (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .sample_clk (sample_clk),
    .rst_n      (cfg_rst_n),
    .awaddr     (s_axil_awaddr),
    .awprot     (s_axil_awprot),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .bresp      (s_axil_bresp),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .araddr     (s_axil_araddr),
    .arprot     (s_axil_arprot),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready)
  );

  // RESULTS
  int    errors;
  string test_name;

  function automatic int total_errors();
    return errors + u_memory.errors + u_stream.errors + u_host.errors;
  endfunction

  // $finish lets the time step run to its end, so a second caller in that
  // step returns here and every caller then waits.
  bit finishing;

  task automatic finish_run();
    if (!finishing) begin
      finishing = 1'b1;
      $display("run %s ends after %0d core cycles, RREADY low for at most %0d in a row",
               test_name, core_edges, longest_rready_low);
      if (longest_rready_low > RREADY_LOW_LIMIT) begin
        errors++;
        $display("ERROR: RREADY was low for %0d cycles in a row, more than %0d", longest_rready_low, RREADY_LOW_LIMIT);
      end
      if (total_errors() == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors in run %s", total_errors(), test_name);
      $finish;
    end
    wait (1'b0);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR: %0.1f ns %s", $realtime, message);
    if (total_errors() >= ERROR_LIMIT)
      finish_run();
  endtask

  // WATCHDOG
  // The fisheye run streams three full-height stripes, about 600,000 cycles
  // at 1.4 pixels per cycle.
  longint watchdog_cycles;

  initial begin
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles))
      watchdog_cycles = $test$plusargs("test=fisheye") ? 1_500_000 : 400_000;
    wait (period_ns > 0.0);
    #(period_ns * watchdog_cycles);
    fail($sformatf("watchdog: the run did not end in %0d core cycles", watchdog_cycles));
    finish_run();
  end

  initial begin
    forever begin
      #(period_ns * 1000.0);
      if (total_errors() >= ERROR_LIMIT)
        finish_run();
    end
  end

  // RESET WINDOWS
  // A domain's logic is in reset from the third rising edge after its reset
  // pin falls to the second rising edge after it rises. Its bus ports may
  // complete no transfer in that window, so every ready and valid output is
  // checked low just before each of those edges.
  int core_low_edges;
  int core_high_edges;
  bit core_resetting;
  int cfg_low_edges;
  int cfg_high_edges;
  bit cfg_resetting;

  initial begin
    core_low_edges = 0;
    core_high_edges = 0;
    core_resetting = 1'b0;
    cfg_low_edges = 0;
    cfg_high_edges = 0;
    cfg_resetting = 1'b0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
      if (core_low_edges >= 3)
        core_resetting = 1'b1;
    end else begin
      core_high_edges = core_high_edges + 1;
      core_low_edges = 0;
      if (core_high_edges >= 3)
        core_resetting = 1'b0;
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_low_edges = cfg_low_edges + 1;
      cfg_high_edges = 0;
      if (cfg_low_edges >= 2)
        cfg_resetting = 1'b1;
    end else begin
      cfg_high_edges = cfg_high_edges + 1;
      cfg_low_edges = 0;
      if (cfg_high_edges >= 2)
        cfg_resetting = 1'b0;
    end
  end

  always @(posedge sample_clk) begin
    if (core_resetting && (m_axi_arvalid || m_axi_rready || m_axis_tvalid))
      fail($sformatf("core port active in reset: arvalid %b rready %b tvalid %b",
                     m_axi_arvalid, m_axi_rready, m_axis_tvalid));
    if (!cfg_clk && cfg_resetting &&
        (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid))
      fail($sformatf("AXI4-Lite port active in reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                     s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
  end

  // RREADY LOW
  // RREADY falls at the earliest two cycles after a fill write starts to wait
  // and rises in the cycle after its grant, so with the 18-cycle bound of the
  // write it is low for at most 17 cycles in a row once the core is out of
  // reset. Every run is held to that.
  int rready_low;
  int longest_rready_low;

  initial begin
    rready_low = 0;
    longest_rready_low = 0;
  end

  always @(posedge sample_clk) begin
    if (core_released && !core_resetting && core_rst_n && core_high_edges >= 4 && !m_axi_rready) begin
      rready_low++;
      if (rready_low > longest_rready_low)
        longest_rready_low = rready_low;
    end else begin
      rready_low = 0;
    end
  end

  // RESET ASSERTION
  // The outputs are taken again before the falling core edge, where a reset
  // pin may fall. A pin that falls must not move any output of its domain
  // before the next rising edge, since the reset is synchronized at
  // assertion. In the two cycles that follow, the ports still work, so a
  // valid that was offered and not taken must stay up with its payload.
  logic [2:0]  core_outputs;
  logic [4:0]  cfg_outputs;
  bit          core_pin;
  bit          cfg_pin;
  bit          core_released;
  bit          cfg_released;
  logic [66:0] last_stream;      // {tvalid, tuser, tlast, tdata}
  bit          last_stream_ready;
  logic [40:0] last_address;     // {arvalid, araddr}
  bit          last_address_ready;
  logic [37:0] last_lite;        // {bvalid, bresp, rvalid, rresp, rdata}
  logic [1:0]  last_lite_ready;  // {bready, rready}

  initial begin
    core_released = 1'b0;
    cfg_released = 1'b0;
    last_stream = '0;
    last_address = '0;
    last_lite = '0;
  end

  always @(posedge core_clk) begin
    #(period_ns * 0.4);
    core_outputs = {m_axi_arvalid, m_axi_rready, m_axis_tvalid};
    cfg_outputs = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid};
    core_pin = core_rst_n;
    cfg_pin = cfg_rst_n;
  end

  always @(posedge sample_clk) begin
    if (core_rst_n && core_high_edges >= 3)
      core_released = 1'b1;
    if (cfg_rst_n && cfg_high_edges >= 2)
      cfg_released = 1'b1;

    if (core_released && core_pin && !core_rst_n &&
        {m_axi_arvalid, m_axi_rready, m_axis_tvalid} !== core_outputs)
      fail($sformatf("core port moved between edges as core_rst_n fell: arvalid rready tvalid %b, before %b",
                     {m_axi_arvalid, m_axi_rready, m_axis_tvalid}, core_outputs));
    if (cfg_released && cfg_pin && !cfg_rst_n &&
        {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== cfg_outputs)
      fail($sformatf("AXI4-Lite port moved between edges as cfg_rst_n fell: %b, before %b",
                     {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}, cfg_outputs));

    if (core_released && !core_rst_n && core_low_edges < 3) begin
      if (last_stream[66] && !last_stream_ready && {m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata} !== last_stream)
        fail("TVALID fell or the beat changed before TREADY, in the three cycles after core_rst_n fell");
      if (last_address[40] && !last_address_ready && {m_axi_arvalid, m_axi_araddr} !== last_address)
        fail("ARVALID fell or ARADDR changed before ARREADY, in the three cycles after core_rst_n fell");
    end
    last_stream = {m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata};
    last_stream_ready = m_axis_tready;
    last_address = {m_axi_arvalid, m_axi_araddr};
    last_address_ready = m_axi_arready;

    if (!cfg_clk) begin
      if (cfg_released && !cfg_rst_n && cfg_low_edges < 2) begin
        if (last_lite[37] && !last_lite_ready[1] && {s_axil_bvalid, s_axil_bresp} !== last_lite[37:35])
          fail("AXI4-Lite BVALID fell before BREADY, in the two cycles after cfg_rst_n fell");
        if (last_lite[34] && !last_lite_ready[0] &&
            {s_axil_rvalid, s_axil_rresp, s_axil_rdata} !== last_lite[34:0])
          fail("AXI4-Lite RVALID fell before RREADY, in the two cycles after cfg_rst_n fell");
      end
      last_lite = {s_axil_bvalid, s_axil_bresp, s_axil_rvalid, s_axil_rresp, s_axil_rdata};
      last_lite_ready = {s_axil_bready, s_axil_rready};
    end
  end

  // TIMING HELPERS
  task automatic core_cycles(input int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  // The falling core edge just before a cfg_clk rising edge.
  task automatic before_cfg_edge();
    do
      @(negedge core_clk);
    while (cfg_clk);
  endtask

  function automatic real edge_ns(input longint edge_number);
    return period_ns * edge_number;
  endfunction

  task automatic power_up();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_cycles(20);
    before_cfg_edge();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_cycles(8);
  endtask

  // FRAME START
  // A frame starts at its FRAME_CMD write, or when the frame before it
  // completes if it was queued. The completion is seen only as the rise of
  // irq, and only in runs that raise no error or BIST interrupt on purpose.
  // Elsewhere, and behind a frame whose interrupt was already pending, a
  // queued frame is timed from the last beat before it, and a frame after a
  // core reset from the end of that reset. Tests that drop a command without
  // a first beat take its entry off.
  longint command_edges [$];
  bit     irq_for_frames;
  longint frame_irq_edge;
  longint core_release_edge;
  longint previous_last_beat;
  int     first_beats;
  bit     last_irq;

  initial begin
    frame_irq_edge = -1;
    core_release_edge = -1;
    previous_last_beat = -1;
    first_beats = 0;
    last_irq = 1'b0;
  end

  always @(posedge sample_clk) begin
    longint start;
    string  basis;
    if (core_released && irq_for_frames && irq && !last_irq)
      frame_irq_edge = core_edges;
    last_irq = irq;
    if (core_rst_n && core_high_edges == 3)
      core_release_edge = core_edges;
    if (core_released && core_rst_n && m_axis_tvalid && m_axis_tready && m_axis_tuser) begin
      if (command_edges.size() == 0) begin
        $display("frame start: first beat of frame %0d with no FRAME_CMD write pending", first_beats);
      end else begin
        start = command_edges.pop_front();
        basis = "its FRAME_CMD write";
        if (previous_last_beat > start) begin
          start = previous_last_beat;
          basis = "the last beat of the frame before";
        end
        if (frame_irq_edge > start) begin
          start = frame_irq_edge;
          basis = "the frame-done interrupt of the frame before";
        end
        if (core_release_edge > start) begin
          start = core_release_edge;
          basis = "the end of a core reset";
        end
        $display("frame start: frame %0d, first beat %0d cycles after %s", first_beats, core_edges + 1 - start, basis);
      end
      first_beats++;
    end
    if (core_released && core_rst_n && m_axis_tvalid && m_axis_tready)
      previous_last_beat = core_edges + 1;
  end

  function automatic void drop_command(input bit newest);
    if (command_edges.size() == 0)
      return;
    if (newest)
      void'(command_edges.pop_back());
    else
      void'(command_edges.pop_front());
  endfunction

  // REGISTER ACCESS
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [1:0] want = OKAY, input logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    bit         aborted;
    u_host.write(address, data, strobes, response, aborted);
    if (address == FRAME_CMD && strobes[0] && !aborted && response == OKAY)
      command_edges.push_back(core_edges);
    if (aborted)
      fail($sformatf("write 0x%08h to 0x%04h did not complete", data, address));
    else if (response != want)
      fail($sformatf("write 0x%08h to 0x%04h: response %0d, expected %0d", data, address, response, want));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, input logic [1:0] want = OKAY);
    logic [1:0] response;
    bit         aborted;
    u_host.read(address, data, response, aborted);
    if (aborted)
      fail($sformatf("read of 0x%04h did not complete", address));
    else if (response != want)
      fail($sformatf("read of 0x%04h: response %0d, expected %0d", address, response, want));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] want, input string what,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (want & mask))
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     what, address, value, want, mask));
  endtask

  // Polls IRQ_STATUS until all bits of mask are set.
  task automatic wait_irq_status(input logic [31:0] mask, input int reads, input string what);
    logic [31:0] value;
    for (int i = 0; i < reads; i++) begin
      reg_read(IRQ_STATUS, value);
      if ((value & mask) == mask)
        return;
      core_cycles(8);
    end
    fail($sformatf("%s: IRQ_STATUS is 0x%08h after %0d reads", what, value, reads));
  endtask

  task automatic wait_irq(input bit level, input int cycles, input string what);
    int waited;
    waited = 0;
    while (irq !== level && waited < cycles) begin
      @(negedge core_clk);
      waited++;
    end
    if (irq !== level)
      fail($sformatf("%s: irq not %b after %0d core cycles", what, level, cycles));
  endtask

  // Polls STATUS until (STATUS & mask) == want.
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] want, input int reads, input string what);
    logic [31:0] value;
    for (int i = 0; i < reads; i++) begin
      reg_read(STATUS, value);
      if ((value & mask) == want)
        return;
      core_cycles(16);
    end
    fail($sformatf("%s: STATUS is 0x%08h after %0d reads, wanted 0x%08h under mask 0x%08h",
                   what, value, reads, want, mask));
  endtask

  // MESH WINDOW
  // The bench keeps its own copy of every stored mesh word, with the parity
  // bits that the block must recompute.
  logic [127:0] mesh_copy [int];
  logic [31:0]  staging [3];

  function automatic logic [127:0] with_parity(input logic [127:0] word);
    for (int v = 0; v < 2; v++) begin
      word[64 * v + 62] = ^word[64 * v +: 32];
      word[64 * v + 63] = ^word[64 * v + 32 +: 30];
    end
    return word;
  endfunction

  function automatic logic [15:0] mesh_address(input int half, input int word, input int lane);
    return MESH_WINDOW + 16'(half) * MESH_HALF_SIZE + 16'(16 * word + 4 * lane);
  endfunction

  function automatic void note_mesh_write(input logic [15:0] address, input logic [31:0] data);
    int key;
    int lane;
    key = (address - MESH_WINDOW) >> 4;
    lane = address[3:2];
    if (lane < 3)
      staging[lane] = data;
    else
      mesh_copy[key] = with_parity({data, staging[2], staging[1], staging[0]});
  endfunction

  task automatic mesh_write_word(input int half, input int word, input logic [127:0] value,
                                 input logic [1:0] want = OKAY);
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(mesh_address(half, word, lane), value[32 * lane +: 32], want);
      if (want == OKAY)
        note_mesh_write(mesh_address(half, word, lane), value[32 * lane +: 32]);
    end
  endtask

  task automatic mesh_expect_word(input int half, input int word, input string what);
    logic [31:0] value;
    logic [127:0] want;
    if (!mesh_copy.exists(half * 512 + word)) begin
      fail($sformatf("%s: no stored copy of mesh half %0d word %0d", what, half, word));
      return;
    end
    want = mesh_copy[half * 512 + word];
    for (int lane = 0; lane < 4; lane++) begin
      reg_read(mesh_address(half, word, lane), value);
      if (value !== want[32 * lane +: 32])
        fail($sformatf("%s: mesh half %0d word %0d lane %0d reads 0x%08h, expected 0x%08h",
                       what, half, word, lane, value, want[32 * lane +: 32]));
    end
  endtask

  // CASE FILES
  string       cases_root;
  string       case_dir;
  logic [47:0] writes [WRITES_DEPTH];
  int          write_count;
  logic [63:0] memory_lines [32];
  int          expect_count;
  int          frame_start [$];   // expected beat index of each frame's first beat
  int          case_half;         // mesh half named by the case's first FRAME_CMD
  int          last_frame_half;   // half of the last FRAME_CMD that run_block met

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case(input string name, input bit need_expect = 1);
    string path;
    case_dir = {cases_root, "/", name};

    path = {case_dir, "/writes.hex"};
    if (!file_exists(path)) begin
      fail({"case file missing: ", path});
      finish_run();
    end
    for (int i = 0; i < WRITES_DEPTH; i++)
      writes[i] = FILE_END;
    u_memory.frames = 0;
    $readmemh(path, writes);
    write_count = 0;
    while (write_count < WRITES_DEPTH && writes[write_count] != FILE_END)
      write_count++;
    case_half = 0;
    for (int i = 0; i < write_count; i++)
      if (writes[i][47:32] == FRAME_CMD) begin
        case_half = writes[i][0];
        break;
      end

    path = {case_dir, "/memory.hex"};
    if (file_exists(path)) begin
      for (int i = 0; i < 32; i++)
        memory_lines[i] = NO_LINE;
      $readmemh(path, memory_lines);
      for (int i = 0; i + 3 < 32 && memory_lines[i] != NO_LINE; i += 4)
        u_memory.add_frame(memory_lines[i], memory_lines[i + 1], memory_lines[i + 2], memory_lines[i + 3]);
    end else if (need_expect) begin
      fail({"case file missing: ", path});
      finish_run();
    end

    path = {case_dir, "/expect.hex"};
    frame_start.delete();
    expect_count = 0;
    if (file_exists(path)) begin
      expect_count = u_stream.load(path);
      for (int i = 0; i < expect_count; i++)
        if (u_stream.expected[i][65])
          frame_start.push_back(i);
      if (expect_count == 0 || frame_start.size() == 0 || frame_start[0] != 0)
        fail({"expected beats do not start with a frame's first beat: ", path});
    end else if (need_expect) begin
      fail({"case file missing: ", path});
      finish_run();
    end
    $display("case %s: %0d writes, %0d source frames, %0d beats in %0d frames",
             name, write_count, u_memory.frames, expect_count, frame_start.size());
  endtask

  function automatic int frame_end(input int frames);
    return (frames < frame_start.size()) ? frame_start[frames] : expect_count;
  endfunction

  // Performs the writes from position up to the next block end and returns
  // the marker that ended the block (FILE_END at the end of the file).
  task automatic run_block(inout int position, output logic [47:0] marker, inout int frames,
                           input bit skip_frame_cmd = 0);
    logic [15:0] address;
    logic [31:0] data;
    marker = FILE_END;
    while (position < write_count) begin
      address = writes[position][47:32];
      data = writes[position][31:0];
      if (writes[position] == BLOCK_END || writes[position] == BLOCK_END_IDLE) begin
        marker = writes[position];
        position++;
        return;
      end
      position++;
      if (address == FRAME_CMD) begin
        last_frame_half = data[0];
        if (skip_frame_cmd)
          continue;
        frames++;
      end
      reg_write(address, data);
      if (address >= MESH_WINDOW)
        note_mesh_write(address, data);
    end
  endtask

  task automatic wait_beats(input int index, input longint cycles, input string what);
    longint waited;
    waited = 0;
    while (u_stream.index < index && waited < cycles) begin
      @(negedge core_clk);
      waited++;
    end
    if (u_stream.index < index)
      fail($sformatf("%s: %0d of %0d expected beats after %0d cycles", what, u_stream.index, index, cycles));
  endtask

  // For frames that repeat one expected frame, counting every beat taken.
  task automatic wait_all_beats(input int count, input longint cycles, input string what);
    longint waited;
    waited = 0;
    while (u_stream.beats < count && waited < cycles) begin
      @(negedge core_clk);
      waited++;
    end
    if (u_stream.beats < count)
      fail($sformatf("%s: %0d of %0d beats after %0d cycles", what, u_stream.beats, count, cycles));
  endtask

  function automatic longint beat_timeout(input int beats);
    return 40_000 + 64 * longint'(beats);
  endfunction

  // The frame-done interrupt must come, and nothing else may be pending.
  task automatic expect_frame_done(input int frames_done, input string what);
    wait_irq(1'b1, 2000, {what, ": frame-done interrupt"});
    reg_expect(IRQ_STATUS, IRQ_FRAME, {what, ": IRQ_STATUS after the frame"});
    reg_write(IRQ_STATUS, IRQ_FRAME);
    reg_expect(IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS after clearing"});
    wait_irq(1'b0, 16, {what, ": irq after clearing"});
    reg_expect(FRAME_COUNT, frames_done, {what, ": FRAME_COUNT"}, 32'h0000_FFFF);
  endtask

  // Runs the next block of the loaded case and waits for its frames.
  // FRAME_COUNT is expected at counted plus the frames done.
  task automatic run_next_block(inout int position, inout int frames, inout int frames_done, input string what,
                                input int counted = 0);
    logic [47:0] marker;
    run_block(position, marker, frames);
    if (frames == frames_done)
      return;
    if (frames > frame_start.size())
      fail($sformatf("%s: %0d frames commanded, %0d in the expected beats", what, frames, frame_start.size()));
    if (marker == BLOCK_END_IDLE)
      wait_status(32'h1FF, 32'h0, 20000, $sformatf("%s: frames %0d to %0d", what, frames_done, frames - 1));
    wait_beats(frame_end(frames), beat_timeout(frame_end(frames) - u_stream.index),
               $sformatf("%s: frames %0d to %0d", what, frames_done, frames - 1));
    frames_done = frames;
    expect_frame_done(counted + frames_done, what);
  endtask

  // +frames=N ends a run after the block that completes its Nth frame, and
  // the end checks then expect the beats of those frames only.
  int frame_limit;
  int last_frame_done;

  function automatic int beats_run();
    return (frame_limit > 0) ? frame_end(last_frame_done) : expect_count;
  endfunction

  // Runs every block of the loaded case and waits for its frames.
  task automatic run_case(input string what, input int counted = 0);
    int position;
    int frames;
    int frames_done;
    position = 0;
    frames = 0;
    frames_done = 0;
    while (position < write_count && !(frame_limit > 0 && frames_done >= frame_limit))
      run_next_block(position, frames, frames_done, what, counted);
    last_frame_done = frames_done;
  endtask

  // Nothing may be left over at the end of a run.
  task automatic expect_quiet_end(input string what, input int last_index = -1);
    int beats;
    core_cycles(400);
    beats = u_stream.beats;
    if (last_index < 0)
      last_index = expect_count;
    if (u_stream.index != last_index)
      fail($sformatf("%s: stream at beat %0d at the end, expected %0d", what, u_stream.index, last_index));
    if (u_memory.queue.size() != 0 || m_axi_rvalid)
      fail($sformatf("%s: %0d read bursts still outstanding, RVALID %b", what, u_memory.queue.size(), m_axi_rvalid));
    reg_expect(STATUS, 32'h0, {what, ": STATUS at the end"}, 32'h1FF);
    reg_expect(ERROR_STATUS, 32'h0, {what, ": ERROR_STATUS at the end"});
    reg_expect(AXI_ERROR_COUNT, 32'h0, {what, ": AXI_ERROR_COUNT at the end"});
    reg_expect(PARITY_COUNT, 32'h0, {what, ": PARITY_COUNT at the end"});
    reg_expect(IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS at the end"});
    if (u_stream.beats != beats)
      fail($sformatf("%s: %0d beats after the last frame", what, u_stream.beats - beats));
  endtask

  // FRAME RUNS
  task automatic test_frames(input string name);
    power_up();
    load_case(name);
    reg_write(IRQ_ENABLE, IRQ_FRAME | IRQ_ERROR | IRQ_BIST);
    u_memory.clear_counts();
    u_stream.clear_counts();
    run_case(name);
    expect_quiet_end(name, beats_run());
  endtask

  function automatic real frame_pixels_per_cycle();
    longint cycles;
    cycles = u_stream.last_beat_edge - u_stream.frame_first_edge + 1;
    $display("last frame: %0d beats in %0d cycles, longest gap %0d cycles before beat %0d",
             u_stream.frame_beats, cycles, u_stream.longest_gap, u_stream.longest_gap_beat);
    return cycles > 0 ? 2.0 * u_stream.frame_beats / cycles : 0.0;
  endfunction

  // A frame that never ends is cut by a core reset, so that the frames after
  // it are still judged.
  task automatic abandon_frame(input int frames, inout int counted);
    logic [31:0] value;
    reg_read(STATUS, value);
    $display("frame %0d abandoned with STATUS 0x%08h", frames - 1, value);
    if (u_stream.index <= frame_start[frames - 1])
      drop_command(1'b0);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_release();
    core_cycles(8);
    reg_write(ERROR_STATUS, 32'h3F);
    reg_write(IRQ_STATUS, 32'h7);
    u_stream.restart(frame_end(frames));
    reg_read(FRAME_COUNT, value);
    counted = int'(value[15:0]) - frames;
  endtask

  task automatic test_hits();
    real rate;
    test_frames("hits");
    rate = frame_pixels_per_cycle();
    $display("FIGURE hit_pixels_per_cycle %0.4f", rate);
    if (rate < 2.0)
      fail($sformatf("hits: %0.4f pixels per cycle over the last frame, below 2.0", rate));
    test_wide();
    test_probes();
    test_victims();
  endtask

  // WIDEST STRIPES
  // Every pixel of these lines reads the one tile of a 16 x 8 source, so
  // once a frame has started its beats come at the hit rate. The beats of a
  // frame must span at most an eighth more cycles than there are beats, and
  // the frame must end within 20,000 cycles of its FRAME_CMD write.
  localparam int WIDE_LATENCY = 20;
  localparam int WIDE_WAIT_CYCLES = 20_000;

  task automatic test_wide();
    int          position;
    int          frames;
    int          frames_done;
    int          counted;
    int          saved_latency;
    longint      start;
    longint      span;
    logic [47:0] marker;
    logic [31:0] value;
    load_case("wide");
    saved_latency = u_memory.latency;
    u_memory.latency = WIDE_LATENCY;
    u_memory.clear_counts();
    u_stream.clear_counts();
    u_stream.restart(0);
    reg_read(FRAME_COUNT, value);
    counted = value[15:0];
    position = 0;
    frames = 0;
    frames_done = 0;
    while (position < write_count) begin
      run_block(position, marker, frames);
      start = core_edges;
      wait_beats(frame_end(frames), WIDE_WAIT_CYCLES,
                 $sformatf("wide frame %0d, beats %0d to %0d", frames - 1, frame_start[frames - 1], frame_end(frames) - 1));
      frames_done = frames;
      if (u_stream.index < frame_end(frames)) begin
        abandon_frame(frames, counted);
        continue;
      end
      span = u_stream.last_beat_edge - u_stream.frame_first_edge + 1;
      $display("wide frame %0d: %0d beats in %0d cycles, first beat %0d cycles after FRAME_CMD",
               frames - 1, u_stream.frame_beats, span, u_stream.frame_first_edge - start);
      if (8 * span > 9 * longint'(u_stream.frame_beats))
        fail($sformatf("wide frame %0d: %0d beats took %0d cycles, more than %0d",
                       frames - 1, u_stream.frame_beats, span, 9 * u_stream.frame_beats / 8));
      expect_frame_done(counted + frames_done, $sformatf("wide frame %0d", frames - 1));
    end
    u_memory.latency = saved_latency;
    expect_quiet_end("wide");
  endtask

  // WAITING PROBES
  // The lead frame's first two sampled lines probe far more tiles than the
  // tag store holds, before any entry may die. The tail frame ends on a
  // sampled line whose probes reach below the frame, and the frame queued
  // behind it must still start. A waiting probe that is never dropped stops
  // the block for good, so each wait below is a bound as well as a time-out.
  // A frame may take its beats plus a full fill queue's round trip, 148
  // cycles at this latency, for every tile that its pixels read. The queued
  // frame also waits for the fills that the tail frame left outstanding.
  localparam int PROBES_LATENCY = 20;
  localparam int FULL_QUEUE_CYCLES = 148;
  localparam int LEAD_TILES = 123;       // tile columns 0 to 40, rows 0 to 2
  localparam int TAIL_TILES = 41;        // tile columns 0 to 40, row 0
  localparam int QUEUED_TILES = 8 + 1;   // its own 2 x 4 and the tail frame's queue

  function automatic longint probes_bound(input int frame, input int tiles);
    return longint'(frame_end(frame + 1) - frame_start[frame]) + FULL_QUEUE_CYCLES * tiles;
  endfunction

  task automatic test_probes();
    int          position;
    int          frames;
    int          counted;
    int          saved_latency;
    longint      start;
    longint      tail_end;
    logic [47:0] marker;
    logic [31:0] value;
    load_case("probes");
    if (frame_start.size() != 3)
      fail("the probes case must hold 3 frames");
    saved_latency = u_memory.latency;
    u_memory.latency = PROBES_LATENCY;
    u_memory.clear_counts();
    u_stream.clear_counts();
    u_stream.restart(0);
    reg_read(FRAME_COUNT, value);
    counted = value[15:0];
    position = 0;
    frames = 0;

    // lead frame
    run_block(position, marker, frames);
    start = core_edges;
    wait_beats(frame_end(1), probes_bound(0, LEAD_TILES), "lead frame");
    if (u_stream.index < frame_end(1)) begin
      abandon_frame(frames, counted);
    end else begin
      $display("lead frame: first beat %0d cycles and last beat %0d cycles after FRAME_CMD",
               u_stream.frame_first_edge - start, u_stream.last_beat_edge - start);
      expect_frame_done(counted + frames, "lead frame");
    end

    // tail frame and the queued frame
    run_block(position, marker, frames);
    start = core_edges;
    wait_beats(frame_end(2), probes_bound(1, TAIL_TILES), "tail frame");
    tail_end = u_stream.last_beat_edge;
    if (u_stream.index < frame_end(2)) begin
      abandon_frame(frames, counted);
    end else begin
      $display("tail frame: %0d beats in %0d cycles, last beat %0d cycles after the last FRAME_CMD",
               u_stream.frame_beats, tail_end - u_stream.frame_first_edge + 1, tail_end - start);
      wait_beats(frame_end(3), probes_bound(2, QUEUED_TILES), "frame queued behind the tail frame");
      if (u_stream.index < frame_end(3)) begin
        abandon_frame(frames, counted);
      end else begin
        $display("queued frame: first beat %0d cycles after the tail frame's last beat, %0d beats in %0d cycles",
                 u_stream.frame_first_edge - tail_end, u_stream.frame_beats,
                 u_stream.last_beat_edge - u_stream.frame_first_edge + 1);
        expect_frame_done(counted + frames, "tail and queued frames");
      end
    end
    u_memory.latency = saved_latency;
    expect_quiet_end("probes");
  endtask

  // VICTIM CHOICE
  // The replacement rules let each frame of this case fetch every tile once,
  // so no burst address may be read twice within a frame. A repeat means
  // that a tile was replaced while it was still needed.
  task automatic test_victims();
    int          position;
    int          frames;
    int          counted;
    longint      start;
    logic [47:0] marker;
    logic [31:0] value;
    load_case("victims");
    u_memory.clear_counts();
    u_stream.clear_counts();
    u_stream.restart(0);
    reg_read(FRAME_COUNT, value);
    counted = value[15:0];
    position = 0;
    frames = 0;
    u_memory.count_repeats = 1'b1;
    while (position < write_count) begin
      u_memory.clear_counts();
      run_block(position, marker, frames);
      start = core_edges;
      wait_beats(frame_end(frames), beat_timeout(frame_end(frames) - frame_start[frames - 1]),
                 $sformatf("victims frame %0d", frames - 1));
      $display("victims frame %0d: %0d bursts at %0d addresses, %0d beats in %0d cycles from FRAME_CMD",
               frames - 1, u_memory.bursts, u_memory.reads_of.num(), u_stream.index - frame_start[frames - 1],
               core_edges - start);
      if (u_memory.repeats != 0)
        fail($sformatf("victims frame %0d: %0d bursts repeat an address, the first 0x%010h at edge %0d",
                       frames - 1, u_memory.repeats, u_memory.first_repeat, u_memory.first_repeat_edge));
      if (u_stream.index < frame_end(frames))
        abandon_frame(frames, counted);
      else
        expect_frame_done(counted + frames, $sformatf("victims frame %0d", frames - 1));
    end
    u_memory.count_repeats = 1'b0;
    expect_quiet_end("victims");
  endtask

  // Every frame reads about one source pixel per output pixel in stripes of
  // up to 128 pixels, so each must reach the rated rate. The sustained figure
  // is the lowest of the three full-height stripes of the reference frame.
  // The displacement of the sheared frame changes from one mesh word to the
  // next, so its rate also depends on the lookahead reading the right words.
  localparam int FISHEYE_FRAMES = 5;
  localparam real RATED_PIXELS_PER_CYCLE = 1.6;

  task automatic test_fisheye();
    real    rate;
    real    lowest;
    int     position;
    int     frames;
    int     frames_done;
    string  figures [FISHEYE_FRAMES];
    figures = '{"window_pixels_per_cycle", "stripe_0_pixels_per_cycle", "stripe_1792_pixels_per_cycle",
                "stripe_3712_pixels_per_cycle", "sheared_pixels_per_cycle"};
    power_up();
    load_case("fisheye");
    if (frame_start.size() != FISHEYE_FRAMES)
      fail($sformatf("the fisheye case must hold %0d frames", FISHEYE_FRAMES));
    reg_write(IRQ_ENABLE, IRQ_FRAME | IRQ_ERROR | IRQ_BIST);
    u_memory.clear_counts();
    u_stream.clear_counts();
    position = 0;
    frames = 0;
    frames_done = 0;
    lowest = 2.0;
    for (int frame = 0; frame < FISHEYE_FRAMES && !(frame_limit > 0 && frame >= frame_limit); frame++) begin
      run_next_block(position, frames, frames_done, figures[frame]);
      rate = frame_pixels_per_cycle();
      $display("FIGURE %s %0.4f", figures[frame], rate);
      if (rate < RATED_PIXELS_PER_CYCLE)
        fail($sformatf("fisheye frame %0d: %0.4f pixels per cycle, below the rated %0.1f",
                       frame, rate, RATED_PIXELS_PER_CYCLE));
      if (frame >= 1 && frame <= 3 && rate < lowest)
        lowest = rate;
      if (frame == 3)
        $display("FIGURE sustained_pixels_per_cycle %0.4f", lowest);
    end
    last_frame_done = frames_done;
    expect_quiet_end("fisheye", beats_run());
  endtask

  // FRAME HAND-OVER
  // Each narrow frame is followed by a one-beat frame from the other half,
  // whose mesh fills only words 0 to 3 of it. The memory answers after 20
  // cycles here, so a full fill queue of 32 bursts returns in 20 + 4 x 32 =
  // 148 cycles, and the beat must come within four such round trips of its
  // FRAME_CMD write. No read may reach a mesh word that was never written,
  // and those words power up with bad parity.
  localparam int HANDOVER_LATENCY = 20;
  localparam int HANDOVER_CYCLES = 600;

  task automatic test_smoke();
    int          position;
    int          frames;
    int          frames_done;
    int          counted;
    int          saved_latency;
    longint      start;
    logic [47:0] marker;
    logic [31:0] value;
    test_frames("smoke");

    load_case("handover");
    saved_latency = u_memory.latency;
    u_memory.latency = HANDOVER_LATENCY;
    u_stream.restart(0);
    reg_read(FRAME_COUNT, value);
    counted = value[15:0];
    position = 0;
    frames = 0;
    frames_done = 0;
    while (position < write_count) begin
      run_next_block(position, frames, frames_done, $sformatf("narrow frame %0d", frames), counted);
      run_block(position, marker, frames);
      start = core_edges;
      wait_beats(frame_end(frames), HANDOVER_CYCLES, $sformatf("frame %0d after a narrow frame", frames - 1));
      frames_done = frames;
      if (u_stream.index < frame_end(frames)) begin
        abandon_frame(frames, counted);
      end else begin
        $display("frame %0d: its beat %0d cycles after FRAME_CMD", frames - 1, u_stream.last_beat_edge - start);
        expect_frame_done(counted + frames_done, $sformatf("frame %0d after a narrow frame", frames - 1));
        reg_expect(STATUS, 32'h0, $sformatf("STATUS after frame %0d", frames - 1), 32'h1FF);
      end
      reg_read(PARITY_COUNT, value);
      if (value != 0) begin
        fail($sformatf("PARITY_COUNT %0d after frame %0d: a mesh word that was never written was read",
                       value, frames - 1));
        reg_write(CONTROL, 32'h2);
        reg_write(ERROR_STATUS, 32'h3F);
        reg_write(IRQ_STATUS, 32'h7);
      end
    end
    u_memory.latency = saved_latency;
    expect_quiet_end("handover");
  endtask

  task automatic test_virus();
    longint cycles;
    test_frames("virus");
    cycles = u_stream.last_beat_edge - u_memory.first_burst_edge + 1;
    $display("FIGURE virus_cycles %0d", cycles);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE virus_start_ns %0.1f", edge_ns(u_memory.first_burst_edge));
    $display("FIGURE virus_end_ns %0.1f", edge_ns(u_stream.last_beat_edge));
  endtask

  task automatic test_stall();
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    u_memory.stall = 1'b1;
    u_memory.random_state = 32'h9E37_79B9 ^ 32'(seed);
    u_stream.stall = 1'b1;
    u_stream.random_state = 32'h7F4A_7C15 ^ (32'(seed) << 8);
    test_frames("stall");
  endtask

  // HAZARDS
  localparam int DELAY_CYCLES = 2000;

  // Watches the tail block for a completion or a start of the queued frame
  // while the delayed burst is outstanding.
  bit     tail_watch;
  longint tail_irq_edge;
  longint tail_next_burst_edge;

  initial begin
    tail_watch = 1'b0;
    tail_irq_edge = -1;
    tail_next_burst_edge = -1;
  end

  always @(posedge sample_clk) begin
    if (tail_watch) begin
      if (irq && tail_irq_edge < 0)
        tail_irq_edge = core_edges;
      if (m_axi_arvalid && m_axi_arready && tail_next_burst_edge < 0 && m_axi_araddr >= u_memory.frame_base[4] &&
          m_axi_araddr < u_memory.frame_base[4] + u_memory.frame_stride[4] * 40'(u_memory.frame_height[4]))
        tail_next_burst_edge = core_edges + 1;
    end
  end

  task automatic test_hazards();
    int          position;
    int          frames;
    int          frames_done;
    int          bursts;
    longint      waited;
    bit          tail_open;
    int          delay_x;
    int          delay_y;
    int          delay_row;
    int          count_before;
    int          polls;
    bit          early;
    longint      last_beat;
    logic [47:0] marker;
    logic [31:0] value;
    power_up();
    load_case("hazards");
    if (frame_start.size() != 6 || u_memory.frames != 5)
      fail("the hazards case must hold six frames from five source frames");
    u_memory.trace = $test$plusargs("trace_bursts");
    reg_write(IRQ_ENABLE, IRQ_FRAME | IRQ_ERROR | IRQ_BIST);
    position = 0;
    frames = 0;
    frames_done = 0;

    // clamped source points on every side, then a frame eight pixels wide
    run_next_block(position, frames, frames_done, "clamped edges");
    run_next_block(position, frames, frames_done, "eight pixels wide");

    // fill writes against banks that both lanes keep reading
    u_memory.clear_counts();
    run_next_block(position, frames, frames_done, "magnified");
    $display("FIGURE magnified_longest_rready_wait %0d", u_memory.longest_wait);
    if (u_memory.longest_wait > RREADY_LOW_LIMIT)
      fail($sformatf("magnified: RVALID waited %0d cycles for RREADY, more than %0d",
                     u_memory.longest_wait, RREADY_LOW_LIMIT));

    // more tile rows of unused prefetches than tag entries
    run_next_block(position, frames, frames_done, "unused prefetches");

    // READ OUTSTANDING AT THE END OF A FRAME
    // No pixel of the first tail frame reads tile row 8, so only the
    // lookahead fetches it, as the last fills of the frame. The last burst of
    // tile (6, 8) is held back until well after the frame's last beat. A
    // frame completes only once every fill that it started has been written,
    // so FRAME_COUNT, IRQ_STATUS[0] and the start of the queued frame must
    // all wait for that burst. The run fails if the chosen tile is never read.
    if (!$value$plusargs("delay_tile_x=%d", delay_x))
      delay_x = 6;
    if (!$value$plusargs("delay_tile_y=%d", delay_y))
      delay_y = 8;
    if (!$value$plusargs("delay_row=%d", delay_row))
      delay_row = 7;
    u_memory.delay_address = u_memory.frame_base[3] + 40'(8 * delay_y + delay_row) * u_memory.frame_stride[3] +
                             40'(64 * delay_x);
    u_memory.delay_cycles = DELAY_CYCLES;
    u_memory.delay_armed = 1'b1;
    reg_read(FRAME_COUNT, value);
    count_before = value[15:0];
    run_block(position, marker, frames);
    if (frames != 6)
      fail($sformatf("the tail block must queue two frames, %0d commanded", frames - frames_done));
    tail_watch = 1'b1;
    wait_beats(frame_end(5), beat_timeout(frame_end(5) - u_stream.index), "first tail frame");
    last_beat = u_stream.last_beat_edge;
    tail_open = u_memory.delayed_open;
    if (u_memory.delay_armed)
      fail($sformatf("no burst read row %0d of tile (%0d, %0d), so the first tail frame ended with no read held back",
                     delay_row, delay_x, delay_y));
    else if (!tail_open)
      fail("the delayed burst returned before the first tail frame ended");

    // not complete while the fill is outstanding
    polls = 0;
    early = 1'b0;
    while (u_memory.delayed_open && !early) begin
      reg_read(FRAME_COUNT, value);
      if (value[15:0] != 16'(count_before) && u_memory.delayed_open) begin
        fail($sformatf("FRAME_COUNT %0d with a fill of the first tail frame outstanding, %0d before",
                       value[15:0], count_before));
        early = 1'b1;
      end
      reg_read(IRQ_STATUS, value);
      if (value[0] && u_memory.delayed_open) begin
        fail("IRQ_STATUS[0] set with a fill of the first tail frame outstanding");
        early = 1'b1;
      end
      polls++;
    end
    while (u_memory.delayed_open)
      @(negedge core_clk);
    if (tail_open && polls == 0)
      fail("no register poll fell between the last beat and the return of the delayed burst");
    wait_irq_status(IRQ_FRAME, 200, "first tail frame done after the delayed burst");
    reg_expect(FRAME_COUNT, 32'(count_before + 1), "FRAME_COUNT after the first tail frame", 32'hFFFF);
    reg_write(IRQ_STATUS, IRQ_FRAME);
    wait_beats(frame_end(6), beat_timeout(frame_end(6) - u_stream.index), "frame queued behind a delayed burst");
    tail_watch = 1'b0;
    $display("first tail frame: last beat at edge %0d, delayed burst back at edge %0d, %0d polls between",
             last_beat, u_memory.delayed_return_edge, polls);
    $display("first tail frame: frame-done interrupt at edge %0d, queued frame's first burst at edge %0d and first beat at edge %0d",
             tail_irq_edge, tail_next_burst_edge, u_stream.frame_first_edge);
    if (tail_irq_edge <= u_memory.delayed_return_edge)
      fail($sformatf("frame-done interrupt at edge %0d, not after the delayed burst returned at edge %0d",
                     tail_irq_edge, u_memory.delayed_return_edge));
    if (tail_next_burst_edge <= u_memory.delayed_return_edge)
      fail($sformatf("the queued frame's first burst at edge %0d, not after the delayed burst returned at edge %0d",
                     tail_next_burst_edge, u_memory.delayed_return_edge));
    if (u_stream.frame_first_edge <= u_memory.delayed_return_edge)
      fail($sformatf("the queued frame's first beat at edge %0d, not after the delayed burst returned at edge %0d",
                     u_stream.frame_first_edge, u_memory.delayed_return_edge));
    frames_done = frames;
    expect_frame_done(frames_done, "tail frames");

    // every beat is taken, and the idle block issues nothing
    waited = 0;
    while ((u_memory.queue.size() != 0 || m_axi_rvalid) && waited < DELAY_CYCLES + 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (u_memory.queue.size() != 0 || m_axi_rvalid)
      fail($sformatf("%0d read bursts not taken %0d cycles after the frames", u_memory.queue.size(), waited));
    reg_expect(STATUS, 32'h0, "STATUS after the tail frames", 32'h1FF);
    bursts = u_memory.bursts;
    core_cycles(3000);
    if (u_memory.bursts != bursts || m_axi_arvalid)
      fail($sformatf("%0d read bursts issued after the block went idle", u_memory.bursts - bursts));
    expect_quiet_end("hazards");
  endtask

  // REGISTERS
  typedef struct {
    logic [15:0] address;
    logic [31:0] mask;
    logic [31:0] reset;
  } field_t;

  field_t rw_fields [$];
  field_t ro_fields [$];

  function automatic void list_fields();
    rw_fields = '{
      '{IRQ_ENABLE,    32'h0000_0007, 32'h0},
      '{SRC_BASE_LO,   32'hFFFF_FFC0, 32'h0},
      '{SRC_BASE_HI,   32'h0000_00FF, 32'h0},
      '{SRC_STRIDE,    32'h00FF_FFC0, 32'h0},
      '{SRC_SIZE,      32'h0FFF_0FFF, 32'h0},
      '{OUT_SIZE,      32'h0FFF_0FFF, 32'h0},
      '{STRIPE_WIDTH,  32'h0000_0FFE, 32'h0},   // the width is even, bit 0 is not judged
      '{MESH_GEOMETRY, 32'h03FF_0077, 32'h0},
      '{STRENGTH_R,    32'h0000_03FF, STRENGTH_RESET},
      '{STRENGTH_G,    32'h0000_03FF, STRENGTH_RESET},
      '{STRENGTH_B,    32'h0000_03FF, STRENGTH_RESET}
    };
    ro_fields = '{
      '{ID,              32'hFFFF_FFFF, ID_VALUE},
      '{STATUS,          32'hFFFF_FFFF, 32'h0},
      '{IRQ_STATUS,      32'hFFFF_FFFF, 32'h0},
      '{ERROR_STATUS,    32'hFFFF_FFFF, 32'h0},
      '{AXI_ERROR_COUNT, 32'hFFFF_FFFF, 32'h0},
      '{PARITY_COUNT,    32'hFFFF_FFFF, 32'h0},
      '{FRAME_COUNT,     32'hFFFF_FFFF, 32'h0},
      '{BIST_RESULT,     32'hFFFF_FFFF, 32'h0}
    };
  endfunction

  task automatic expect_reset_values(input string what, input bit skip_status = 0);
    logic [31:0] value;
    foreach (rw_fields[i])
      reg_expect(rw_fields[i].address, rw_fields[i].reset, what);
    foreach (ro_fields[i])
      if (!(skip_status && ro_fields[i].address == STATUS))
        reg_expect(ro_fields[i].address, ro_fields[i].reset, what);
    // Write-only registers: the response is checked, the value is not specified.
    reg_read(CONTROL, value);
    reg_read(FRAME_CMD, value);
  endtask

  function automatic logic [31:0] pattern(input int seed);
    logic [31:0] value;
    value = 32'h9E37_79B9 * 32'(seed + 1);
    return value ^ (value >> 13);
  endfunction

  task automatic check_read_write_fields();
    foreach (rw_fields[i])
      reg_write(rw_fields[i].address, 32'hFFFF_FFFF);
    foreach (rw_fields[i])
      reg_expect(rw_fields[i].address, rw_fields[i].mask, "all ones", rw_fields[i].mask);
    wait_irq(1'b0, 4, "IRQ_ENABLE alone");
    foreach (rw_fields[i])
      reg_write(rw_fields[i].address, pattern(i) & ~32'h1);
    foreach (rw_fields[i])
      reg_expect(rw_fields[i].address, pattern(i) & ~32'h1, "distinct values", rw_fields[i].mask);
    foreach (rw_fields[i])
      reg_write(rw_fields[i].address, 32'h0);
    foreach (rw_fields[i])
      reg_expect(rw_fields[i].address, 32'h0, "all zeros", rw_fields[i].mask);

    // read-only registers ignore writes
    foreach (ro_fields[i])
      reg_write(ro_fields[i].address, 32'hFFFF_FFFF);
    foreach (ro_fields[i])
      reg_expect(ro_fields[i].address, ro_fields[i].reset, "read-only after a write of ones");
    reg_write(CONTROL, 32'h0);

    // unlisted offsets
    for (int i = 0; i < 5; i++) begin
      logic [15:0] address;
      address = (i == 0) ? 16'h0054 : (i == 1) ? 16'h0058 : (i == 2) ? 16'h0100 : (i == 3) ? 16'h4000 : 16'h7FFC;
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, 32'h0, "unlisted offset");
    end
    for (int i = 0; i < 3; i++) begin
      logic [15:0] address;
      logic [31:0] value;
      address = (i == 0) ? 16'hC000 : (i == 1) ? 16'hC048 : 16'hFFFC;
      reg_write(address, 32'hFFFF_FFFF, SLVERR);
      reg_read(address, value, SLVERR);
    end
    foreach (rw_fields[i])
      reg_expect(rw_fields[i].address, 32'h0, "after writes to unlisted offsets", rw_fields[i].mask);
    reg_expect(STATUS, 32'h0, "STATUS after writes to unlisted offsets");

    // byte strobes
    reg_write(SRC_SIZE, 32'h0ABC_0DEF);
    reg_write(SRC_SIZE, 32'hFFFF_FFFF, OKAY, 4'b0001);
    reg_expect(SRC_SIZE, 32'h0ABC_0DFF, "byte 0 strobe");
    reg_write(SRC_SIZE, 32'hFFFF_FFFF, OKAY, 4'b0100);
    reg_expect(SRC_SIZE, 32'h0AFF_0DFF, "byte 2 strobe");
    reg_write(SRC_SIZE, 32'h0000_0000, OKAY, 4'b1010);
    reg_expect(SRC_SIZE, 32'h00FF_00FF, "bytes 1 and 3 strobe");

    // address and data in either order
    reg_write(OUT_SIZE, 32'h0123_0456);
    begin
      logic [1:0] response;
      bit         aborted;
      u_host.write(SRC_STRIDE, 32'h0012_3440, 4'hF, response, aborted, 3, 1'b0);
      if (aborted || response != OKAY)
        fail("write with the address three cycles ahead of the data");
      u_host.write(SRC_BASE_LO, 32'h8765_4300, 4'hF, response, aborted, 3, 1'b1);
      if (aborted || response != OKAY)
        fail("write with the data three cycles ahead of the address");
    end
    reg_expect(SRC_STRIDE, 32'h0012_3440, "address first");
    reg_expect(SRC_BASE_LO, 32'h8765_4300, "data first");
    reg_expect(OUT_SIZE, 32'h0123_0456, "unchanged by other writes");

    // a write and a read of one register presented in the same cycle
    begin
      logic [31:0] value;
      fork
        reg_write(STRENGTH_G, 32'h0000_0155);
        reg_read(STRENGTH_G, value);
      join
      if (value != 32'h0000_0155)
        fail($sformatf("same-cycle write and read: read 0x%08h, the write must be served first", value));
    end

    foreach (rw_fields[i])
      reg_write(rw_fields[i].address, rw_fields[i].reset);
  endtask

  task automatic test_registers();
    int          position;
    int          frames;
    int          other;
    logic [47:0] marker;
    logic [31:0] value;
    logic [127:0] word;

    power_up();
    list_fields();
    load_case("registers");
    other = 1 - case_half;

    expect_reset_values("reset value");
    check_read_write_fields();

    // MESH UPLOAD AT IDLE
    // The case's first block holds the mesh and the registers; its FRAME_CMD
    // is issued below, three times.
    position = 0;
    frames = 0;
    run_block(position, marker, frames, 1'b1);
    foreach (mesh_copy[key])
      mesh_expect_word(key / 512, key % 512, "mesh read-back at idle");

    // staging register, and parity bits written wrong on purpose
    mesh_write_word(other, 7, 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210);
    mesh_expect_word(other, 7, "word before staging");
    word = 128'hC5A5_5A5A_0F0F_F0F0_C3C3_3C3C_0000_FFFF;
    for (int lane = 0; lane < 3; lane++)
      reg_write(mesh_address(other, 7, lane), word[32 * lane +: 32]);
    for (int lane = 0; lane < 3; lane++)
      note_mesh_write(mesh_address(other, 7, lane), word[32 * lane +: 32]);
    mesh_expect_word(other, 7, "staged lanes are not stored yet");
    reg_write(mesh_address(other, 7, 3), word[127:96]);
    note_mesh_write(mesh_address(other, 7, 3), word[127:96]);
    mesh_expect_word(other, 7, "word stored by its fourth lane");

    // a mesh write with a strobe low is refused and flags nothing
    reg_write(mesh_address(other, 7, 3), 32'hFFFF_FFFF, SLVERR, 4'b0111);
    reg_write(mesh_address(other, 7, 0), 32'hFFFF_FFFF, SLVERR, 4'b1110);
    mesh_expect_word(other, 7, "word after refused strobes");
    reg_expect(ERROR_STATUS, 32'h0, "ERROR_STATUS after refused strobes");
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after refused strobes");

    // FRAMES AND THE COMMAND QUEUE
    // FRAME_CMD and CONTROL act only with byte 0 written.
    reg_write(FRAME_CMD, case_half, OKAY, 4'b1110);
    reg_write(CONTROL, 32'h1, OKAY, 4'b1110);
    core_cycles(40);
    reg_expect(STATUS, 32'h0, "STATUS after FRAME_CMD and CONTROL without byte 0", 32'h1FF);
    if (u_memory.bursts != 0)
      fail("a FRAME_CMD write without byte 0 started a frame");
    u_memory.clear_counts();
    u_stream.clear_counts();
    u_stream.repeat_frames = 1'b1;
    reg_write(IRQ_ENABLE, IRQ_FRAME | IRQ_ERROR | IRQ_BIST);
    reg_write(FRAME_CMD, case_half);
    wait_status(RUNNING, RUNNING, 200, "first frame starts");
    reg_write(FRAME_CMD, case_half);
    reg_write(FRAME_CMD, case_half);
    reg_expect(STATUS, RUNNING | (32'd2 << 1) | QUEUE_FULL | (32'h80 << case_half), "STATUS with two queued", 32'h1FF);
    reg_expect(ERROR_STATUS, 32'h0, "ERROR_STATUS before the overflow");
    reg_write(FRAME_CMD, case_half, SLVERR);
    reg_expect(ERROR_STATUS, 32'h10, "ERROR_STATUS after the overflow");
    reg_expect(IRQ_STATUS, IRQ_ERROR, "IRQ_STATUS after the overflow");
    wait_irq(1'b1, 8, "error interrupt");

    // W1C bits honour the byte strobes
    reg_write(ERROR_STATUS, 32'hFFFF_FFFF, OKAY, 4'b1110);
    reg_expect(ERROR_STATUS, 32'h10, "ERROR_STATUS after a W1C write without byte 0");

    // the half in use refuses reads and writes; a refused read sets nothing
    reg_read(mesh_address(case_half, 0, 0), value, SLVERR);
    reg_expect(ERROR_STATUS, 32'h10, "ERROR_STATUS after a refused mesh read");
    reg_write(mesh_address(case_half, 0, 0), 32'hDEAD_BEEF, SLVERR);
    reg_write(mesh_address(case_half, 0, 3), 32'hDEAD_BEEF, SLVERR);
    reg_expect(ERROR_STATUS, 32'h18, "ERROR_STATUS after a refused mesh write");
    mesh_write_word(other, 9, 128'h1111_2222_3333_4444_5555_6666_7777_8888);
    mesh_expect_word(other, 9, "free half while frames run");

    wait_all_beats(3 * expect_count, beat_timeout(3 * expect_count), "three frames");
    core_cycles(2000);
    if (u_stream.beats != 3 * expect_count)
      fail($sformatf("%0d beats for three frames of %0d", u_stream.beats, expect_count));
    wait_irq(1'b1, 2000, "frame-done interrupt");
    reg_expect(IRQ_STATUS, IRQ_FRAME | IRQ_ERROR, "IRQ_STATUS after the frames");
    reg_expect(FRAME_COUNT, 32'd3, "FRAME_COUNT after three frames");
    reg_expect(STATUS, 32'h0, "STATUS after the frames", 32'h1FF);
    mesh_expect_word(case_half, 0, "word after the refused writes");

    // interrupt enables
    reg_write(IRQ_ENABLE, 32'h0);
    wait_irq(1'b0, 8, "IRQ_ENABLE 0");
    reg_write(IRQ_ENABLE, IRQ_FRAME);
    wait_irq(1'b1, 8, "IRQ_ENABLE frame done");
    reg_write(IRQ_ENABLE, IRQ_BIST);
    wait_irq(1'b0, 8, "IRQ_ENABLE BIST only");
    reg_write(IRQ_ENABLE, IRQ_ERROR);
    wait_irq(1'b1, 8, "IRQ_ENABLE error");

    // write-one-to-clear
    reg_write(IRQ_STATUS, 32'h0);
    reg_expect(IRQ_STATUS, IRQ_FRAME | IRQ_ERROR, "IRQ_STATUS after writing 0");
    reg_write(IRQ_STATUS, IRQ_FRAME);
    reg_expect(IRQ_STATUS, IRQ_ERROR, "IRQ_STATUS after clearing bit 0");
    reg_write(ERROR_STATUS, 32'h08);
    reg_expect(ERROR_STATUS, 32'h10, "ERROR_STATUS after clearing bit 3");
    reg_write(ERROR_STATUS, 32'h10);
    reg_expect(ERROR_STATUS, 32'h0, "ERROR_STATUS after clearing bit 4");
    reg_write(IRQ_STATUS, IRQ_ERROR);
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing bit 1");
    wait_irq(1'b0, 8, "irq after clearing");

    // the half is free again
    mesh_write_word(case_half, 0, mesh_copy[case_half * 512]);
    mesh_expect_word(case_half, 0, "half free after its frames");
    expect_quiet_end("registers", 0);
  endtask

  // RESETS
  // Waits for a falling core edge at which the given handshake is set up for
  // the next rising edge, then pulls the reset pin low there.
  task automatic core_reset_before(input int port);
    bit found;
    found = 1'b0;
    for (int i = 0; i < 100_000 && !found; i++) begin
      @(negedge core_clk);
      #0.001;
      case (port)
        0: found = m_axis_tvalid && m_axis_tready;
        1: found = m_axi_rvalid && m_axi_rready;
        default: found = m_axi_arvalid && m_axi_arready;
      endcase
    end
    if (!found)
      fail($sformatf("no handshake on core port %0d to reset before", port));
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    core_cycles(20);
    before_cfg_edge();
    core_rst_n = 1'b1;
  endtask

  task automatic test_resets();
    int          position;
    int          frames;
    int          other;
    int          count_before;
    int          bursts;
    int          beats;
    int          first_end;
    int          second_start;
    int          second_half;
    int          frames_started;
    logic [47:0] marker;
    logic [31:0] value;
    logic [31:0] size_value;
    logic [1:0]  response;
    bit          aborted;

    power_up();
    list_fields();
    load_case("resets");
    if (frame_start.size() != 2)
      fail("the resets case must hold two frames");
    first_end = frame_end(1);
    second_start = first_end;
    other = 1 - case_half;
    reg_write(IRQ_ENABLE, IRQ_FRAME | IRQ_ERROR | IRQ_BIST);
    position = 0;
    frames = 0;
    run_block(position, marker, frames, 1'b1);
    mesh_write_word(other, 3, 128'hA5A5_0F0F_5A5A_F0F0_1234_5678_9ABC_DEF0);
    reg_read(SRC_SIZE, size_value);

    // CORE RESET ON A STREAM HANDSHAKE
    // Frame A of the first block is cut in the middle while B and C wait.
    u_stream.restart(0);
    reg_write(FRAME_CMD, case_half);
    wait_status(RUNNING, RUNNING, 200, "frame A starts");
    reg_write(FRAME_CMD, case_half);
    reg_write(FRAME_CMD, case_half);
    wait_beats(first_end / 2, beat_timeout(first_end), "first half of frame A");
    core_reset_before(0);
    reg_expect(SRC_SIZE, size_value, "register read during a core reset");
    core_reset_release();
    u_stream.restart(0);

    // The mesh is kept. This read is presented for the first cycle after the
    // distributed reset ends, the fourth rising edge after the pin rose.
    @(posedge core_clk);
    mesh_expect_word(other, 3, "mesh read in the first cycle after a core reset");
    core_cycles(8);
    reg_expect(ERROR_STATUS, 32'h20, "ERROR_STATUS after a core reset in frame A");
    reg_expect(SRC_SIZE, size_value, "register after a core reset");
    reg_write(ERROR_STATUS, 32'h20);
    reg_write(IRQ_STATUS, 32'h7);

    // CORE RESET ON A READ DATA HANDSHAKE
    // Frame B is cut while its first bursts return.
    frames_started = first_beats;
    bursts = u_memory.bursts;
    for (int i = 0; i < 2000 && u_memory.bursts < bursts + 2; i++)
      @(negedge core_clk);
    if (u_memory.bursts < bursts + 2)
      fail("frame B issued no reads after the core reset");
    core_reset_before(1);
    if (first_beats == frames_started)
      drop_command(1'b0);
    core_reset_release();
    u_stream.restart(0);
    core_cycles(8);
    reg_expect(ERROR_STATUS, 32'h20, "ERROR_STATUS after a core reset in frame B");
    reg_write(ERROR_STATUS, 32'h20);
    reg_write(IRQ_STATUS, 32'h7);
    reg_read(FRAME_COUNT, value);
    count_before = value[15:0];

    // frame C runs whole
    wait_beats(first_end, beat_timeout(first_end), "frame C after two core resets");
    wait_irq(1'b1, 2000, "frame C done");
    reg_expect(IRQ_STATUS, IRQ_FRAME, "IRQ_STATUS after frame C");
    reg_write(IRQ_STATUS, IRQ_FRAME);
    reg_expect(FRAME_COUNT, 32'(count_before + 1), "FRAME_COUNT after frame C", 32'hFFFF);
    reg_expect(STATUS, 32'h0, "STATUS after frame C", 32'h1FF);

    // CFG RESET ON A REGISTER WRITE
    // Frame D of the second block runs on through the reset, and E, still
    // queued, is dropped by it.
    run_block(position, marker, frames, 1'b1);
    second_half = last_frame_half;
    u_stream.restart(second_start);
    reg_write(FRAME_CMD, second_half);
    wait_status(RUNNING, RUNNING, 200, "frame D starts");
    reg_write(FRAME_CMD, second_half);
    wait_beats(second_start + (expect_count - second_start) / 4, beat_timeout(expect_count - second_start),
               "first quarter of frame D");
    fork
      u_host.write(IRQ_ENABLE, 32'h7, 4'hF, response, aborted);
      begin
        bit found;
        found = 1'b0;
        for (int i = 0; i < 1000 && !found; i++) begin
          before_cfg_edge();
          #0.001;
          found = (s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready);
        end
        if (!found)
          fail("no AXI4-Lite handshake to reset before");
        cfg_rst_n = 1'b0;
        core_cycles(20);
        before_cfg_edge();
        cfg_rst_n = 1'b1;
      end
    join
    drop_command(1'b1);
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    reg_write(IRQ_ENABLE, IRQ_FRAME);
    reg_expect(IRQ_ENABLE, IRQ_FRAME, "write in the first cycle after a cfg reset");
    if (u_stream.index < expect_count - 64) begin
      reg_expect(STATUS, RUNNING | (32'h80 << second_half), "STATUS with frame D running after a cfg reset", 32'h1FF);
      reg_write(mesh_address(second_half, 0, 3), 32'h0, SLVERR);
      reg_expect(ERROR_STATUS, 32'h08, "mesh write into the half of frame D");
      reg_write(ERROR_STATUS, 32'h08);
      reg_write(IRQ_STATUS, 32'h7);
    end else begin
      fail("frame D ended before the checks after the cfg reset");
    end
    rw_fields[0].reset = IRQ_FRAME;
    expect_reset_values("register after a cfg reset", 1'b1);
    rw_fields[0].reset = 32'h0;
    wait_beats(expect_count, beat_timeout(expect_count - second_start), "frame D through a cfg reset");
    core_cycles(500);
    bursts = u_memory.bursts;
    beats = u_stream.beats;
    core_cycles(3000);
    if (u_memory.bursts != bursts || u_stream.beats != beats)
      fail("frame E ran although the cfg reset dropped it");
    reg_expect(FRAME_COUNT, 32'h0, "FRAME_COUNT after frame D");
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after frame D");
    reg_expect(STATUS, 32'h0, "STATUS after frame D", 32'h1FF);
    wait_irq(1'b0, 4, "irq after frame D");
    reg_write(mesh_address(second_half, 0, 0), 32'h0);

    // CORE RESET DURING BIST
    reg_write(IRQ_ENABLE, IRQ_BIST);
    reg_write(CONTROL, 32'h1);
    reg_expect(STATUS, BIST_RUNNING, "STATUS with BIST running", BIST_RUNNING | BIST_DONE);
    core_cycles(400);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(6);
    reg_write(CONTROL, 32'h1);
    core_reset_release();
    core_cycles(8);
    reg_expect(STATUS, 32'h0, "STATUS after BIST was cut by a core reset, BIST_START in the reset ignored",
               BIST_RUNNING | BIST_DONE);
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after BIST was cut");
    reg_expect(ERROR_STATUS, 32'h0, "ERROR_STATUS after BIST was cut");
    reg_write(CONTROL, 32'h1);
    wait_irq(1'b1, 8000, "BIST after a core reset");
    reg_expect(STATUS, BIST_DONE, "STATUS after BIST", 32'h1FF);
    reg_expect(BIST_RESULT, 32'h0, "BIST_RESULT after BIST");
    reg_write(IRQ_STATUS, 32'h7);

    // CORE RESET WITH BOTH VALIDS WAITING
    // Frame A runs alone after BIST, with the mesh loaded again. The stream
    // and the address channel are held not ready, so TVALID and ARVALID are
    // both up and must stay up when the pin falls. Both must fall on the
    // second edge after it, together with RREADY, and with nothing queued
    // behind A nothing may move after the reset.
    reg_write(IRQ_ENABLE, IRQ_FRAME | IRQ_ERROR | IRQ_BIST);
    u_stream.restart(0);
    position = 0;
    frames = 0;
    run_block(position, marker, frames);
    wait_beats(first_end / 4, beat_timeout(first_end), "first quarter of frame A after BIST");
    u_memory.block_address = 1'b1;
    begin
      bit found;
      found = 1'b0;
      for (int i = 0; i < 5000 && !found; i++) begin
        @(negedge core_clk);
        #0.001;
        found = m_axis_tvalid && m_axi_arvalid && u_stream.hold;
        if (m_axis_tvalid)
          u_stream.hold = 1'b1;
      end
      if (!found)
        fail("TVALID and ARVALID were never up together");
    end
    core_rst_n = 1'b0;
    expect_drop("core", 1'b0);
    core_reset_release();
    u_stream.hold = 1'b0;
    u_memory.block_address = 1'b0;
    core_cycles(8);
    reg_expect(ERROR_STATUS, 32'h20, "ERROR_STATUS after a core reset with both valids waiting");
    reg_write(ERROR_STATUS, 32'h20);
    reg_write(IRQ_STATUS, 32'h7);
    bursts = u_memory.bursts;
    beats = u_stream.valid_cycles;
    core_cycles(3000);
    if (u_memory.bursts != bursts || u_stream.valid_cycles != beats)
      fail($sformatf("%0d bursts and %0d cycles of TVALID after a core reset with no frame queued",
                     u_memory.bursts - bursts, u_stream.valid_cycles - beats));
    reg_expect(STATUS, 32'h0, "STATUS after the core reset with no frame queued", 32'h1FF);

    // CFG RESET WITH A WRITE RESPONSE WAITING
    // BREADY is held low, so BVALID waits through the reset window.
    u_host.response_ready = 1'b0;
    fork
      u_host.write(IRQ_ENABLE, 32'h7, 4'hF, response, aborted);
      begin
        bit found;
        found = 1'b0;
        for (int i = 0; i < 200 && !found; i++) begin
          before_cfg_edge();
          #0.001;
          found = s_axil_bvalid;
        end
        if (!found)
          fail("no write response to reset before");
        cfg_rst_n = 1'b0;
        expect_drop("cfg", 1'b1);
        core_cycles(20);
        before_cfg_edge();
        cfg_rst_n = 1'b1;
      end
    join
    u_host.response_ready = 1'b1;
    if (!aborted)
      fail("the write with BREADY low completed through a cfg reset");
    core_cycles(8);
    reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a cfg reset with a write response waiting");

    test_mesh_in_core_reset();
    test_mesh_reset_sweep(1'b1);
    test_mesh_reset_sweep(1'b0);
  endtask

  // MESH ACCESS IN A CORE RESET
  // The mesh store is core logic, so while the core domain is in reset a
  // mesh access gets SLVERR and changes neither the word nor the staging
  // register, and the port is free for the next transaction at once. Each
  // access must end within 12 cfg cycles of being offered, and the ID read
  // offered one cfg cycle behind the mesh write within 12 of its own. The
  // write that completes the staged word is presented for the first cycle
  // after the reset and must be stored.
  localparam int CORE_RESET_CYCLES = 3000;
  localparam int ACCESS_CFG_CYCLES = 12;

  task automatic timed_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [1:0] want, input string what, output logic [31:0] value);
    longint     start;
    logic [1:0] response;
    bit         aborted;
    start = core_edges;
    if (write)
      u_host.write(address, data, 4'hF, response, aborted);
    else
      u_host.read(address, value, response, aborted);
    $display("%s: response %0d after %0d cfg cycles", what, response, (core_edges - start) / 2);
    if (aborted)
      fail($sformatf("%s: no response", what));
    else if (response != want)
      fail($sformatf("%s: response %0d, expected %0d", what, response, want));
    if (core_edges - start > 2 * ACCESS_CFG_CYCLES)
      fail($sformatf("%s: answered after %0d cfg cycles, more than %0d",
                     what, (core_edges - start) / 2, ACCESS_CFG_CYCLES));
  endtask

  task automatic test_mesh_in_core_reset();
    longint       fall;
    bit           accesses_done;
    logic [31:0]  value;
    logic [31:0]  id_value;
    logic [127:0] staged;
    mesh_write_word(1, 77, 128'h0F1E_2D3C_4B5A_6978_8796_A5B4_C3D2_E1F0);
    staged = 128'h1357_9BDF_2468_ACE0_FDB9_7531_0ECA_8642;
    for (int lane = 0; lane < 3; lane++) begin
      reg_write(mesh_address(1, 78, lane), staged[32 * lane +: 32]);
      note_mesh_write(mesh_address(1, 78, lane), staged[32 * lane +: 32]);
    end
    reg_write(IRQ_STATUS, 32'h7);

    @(negedge core_clk);
    core_rst_n = 1'b0;
    fall = core_edges;
    accesses_done = 1'b0;
    fork
      begin
        while (core_edges - fall < CORE_RESET_CYCLES)
          @(negedge core_clk);
        before_cfg_edge();
        core_rst_n = 1'b1;
      end
      begin
        core_cycles(20);
        fork
          timed_access(1'b1, mesh_address(1, 77, 3), 32'h1234_5678, SLVERR, "mesh write in a core reset", value);
          begin
            before_cfg_edge();
            timed_access(1'b0, ID, 32'h0, OKAY, "ID read behind it", id_value);
          end
        join
        if (id_value !== ID_VALUE)
          fail($sformatf("ID read behind a mesh write in a core reset: 0x%08h", id_value));
        if (core_rst_n) begin
          fail("the core reset ended before the mesh read and the staging write in it");
        end else begin
          timed_access(1'b0, mesh_address(1, 77, 0), 32'h0, SLVERR, "mesh read in a core reset", value);
          timed_access(1'b1, mesh_address(1, 78, 0), 32'hFFFF_FFFF, SLVERR, "staging write in a core reset", value);
        end
        accesses_done = 1'b1;
      end
    join_any

    // first cycle after the reset
    wait (core_rst_n);
    @(posedge core_clk);
    if (!accesses_done) begin
      fail("the accesses made in the core reset still held the port when it ended");
      wait (accesses_done);
    end
    reg_write(mesh_address(1, 78, 3), staged[127:96]);
    note_mesh_write(mesh_address(1, 78, 3), staged[127:96]);
    mesh_expect_word(1, 77, "word after a refused mesh write in a core reset");
    mesh_expect_word(1, 78, "word staged before a core reset and stored in the first cycle after it");
    reg_expect(ERROR_STATUS, 32'h0, "ERROR_STATUS after mesh accesses in a core reset");
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after mesh accesses in a core reset");
    reg_expect(STATUS, 32'h0, "STATUS after mesh accesses in a core reset", 32'h1FF);
  endtask

  // CORE RESET DURING A MESH ACCESS
  // The core reset pin falls 0 to 15 core cycles after the handshake of a
  // mesh store (lane 3) or a mesh read. An access that the mesh store has
  // acknowledged completes with OKAY and takes effect, and any other gets
  // SLVERR and changes nothing. Either way the response must come within 12
  // cfg cycles of the later of the handshake and the pin's fall, without
  // waiting for the reset to end. The read-back after the reset must agree
  // with the response.
  localparam int SWEEP_OFFSETS = 16;
  localparam int SWEEP_FIRST_WORD = 100;

  task automatic test_mesh_reset_sweep(input bit write);
    string        kind;
    string        okay_offsets;
    string        error_offsets;
    int           word;
    longint       shake_edge;
    longint       fall_edge;
    longint       response_edge;
    logic [1:0]   response;
    bit           aborted;
    bit           pin_low_at_response;
    logic [31:0]  value;
    logic [127:0] old_word;
    logic [127:0] new_word;
    logic [127:0] stored;
    kind = write ? "mesh write" : "mesh read";
    okay_offsets = "";
    error_offsets = "";
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      word = SWEEP_FIRST_WORD + 16 * write + offset;
      old_word = {pattern(4 * word), pattern(4 * word + 1), pattern(4 * word + 2), pattern(4 * word + 3)};
      new_word = {pattern(4 * word + 7), pattern(4 * word + 6), pattern(4 * word + 5), pattern(4 * word + 4)};
      mesh_write_word(1, word, old_word);
      stored = with_parity(old_word);
      if (write)
        for (int lane = 0; lane < 3; lane++) begin
          reg_write(mesh_address(1, word, lane), new_word[32 * lane +: 32]);
          note_mesh_write(mesh_address(1, word, lane), new_word[32 * lane +: 32]);
        end

      // access and reset
      shake_edge = -1;
      fall_edge = -1;
      fork
        begin
          if (write)
            u_host.write(mesh_address(1, word, 3), new_word[127:96], 4'hF, response, aborted);
          else
            u_host.read(mesh_address(1, word, offset % 4), value, response, aborted);
          response_edge = core_edges;
          pin_low_at_response = !core_rst_n;
        end
        begin
          bit found;
          found = 1'b0;
          for (int i = 0; i < 400 && !found; i++) begin
            @(posedge sample_clk);
            found = !cfg_clk && (write ? (s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready)
                                       : s_axil_arvalid && s_axil_arready);
          end
          if (!found) begin
            fail($sformatf("%s at offset %0d: no handshake", kind, offset));
          end else begin
            shake_edge = core_edges + 1;
            @(negedge core_clk);
            core_cycles(offset);
            core_rst_n = 1'b0;
            fall_edge = core_edges;
          end
        end
      join
      if (fall_edge < 0)
        fall_edge = core_edges;
      while (core_edges - fall_edge < 40)
        @(negedge core_clk);
      before_cfg_edge();
      core_rst_n = 1'b1;
      core_cycles(8);

      // outcome
      if (aborted) begin
        fail($sformatf("%s at offset %0d: no response", kind, offset));
        continue;
      end
      if (response_edge - (shake_edge > fall_edge ? shake_edge : fall_edge) > 2 * ACCESS_CFG_CYCLES)
        fail($sformatf("%s at offset %0d: answered %0d core cycles after the handshake and %0d after the pin fell",
                       kind, offset, response_edge - shake_edge, response_edge - fall_edge));
      if (response_edge > fall_edge && !pin_low_at_response)
        fail($sformatf("%s at offset %0d: the response waited for the end of the core reset", kind, offset));
      if (response == OKAY) begin
        okay_offsets = {okay_offsets, $sformatf(" %0d", offset)};
        if (write)
          note_mesh_write(mesh_address(1, word, 3), new_word[127:96]);
        else if (value !== stored[32 * (offset % 4) +: 32])
          fail($sformatf("%s at offset %0d: OKAY with 0x%08h, the word holds 0x%08h", kind, offset, value,
                         stored[32 * (offset % 4) +: 32]));
      end else if (response == SLVERR) begin
        error_offsets = {error_offsets, $sformatf(" %0d", offset)};
      end else begin
        fail($sformatf("%s at offset %0d: response %0d", kind, offset, response));
      end
      mesh_expect_word(1, word, $sformatf("%s at offset %0d, response %0d", kind, offset, response));
    end
    $display("%s with a core reset 0 to %0d cycles after its handshake: OKAY at offsets%s, SLVERR at offsets%s",
             kind, SWEEP_OFFSETS - 1, okay_offsets == "" ? " none" : okay_offsets,
             error_offsets == "" ? " none" : error_offsets);
    reg_expect(ERROR_STATUS, 32'h0, {"ERROR_STATUS after core resets during a ", kind});
    reg_expect(IRQ_STATUS, 32'h0, {"IRQ_STATUS after core resets during a ", kind});
  endtask

  // Follows the ports of a domain over the edges after its reset pin fell.
  // The core reset takes three edges (synchronizer and distribution
  // register) and the cfg reset two. The valids that the bench holds must
  // stay up before each of those edges, and every output must be down before
  // the next one, so the ports fall together on the last of them.
  task automatic expect_drop(input string domain, input bit cfg);
    logic [4:0] seen [4];
    logic [4:0] valids;
    int         latency;
    latency = cfg ? 2 : 3;
    for (int edge_number = 0; edge_number <= latency; edge_number++) begin
      do
        @(posedge sample_clk);
      while (cfg && cfg_clk);
      seen[edge_number] = cfg ? {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}
                              : {2'b00, m_axi_arvalid, m_axi_rready, m_axis_tvalid};
    end
    $display("%s reset: outputs %b %b %b %b before the edges after the pin fell",
             domain, seen[0], seen[1], seen[2], cfg ? 5'b00000 : seen[3]);
    valids = cfg ? 5'b00100 : 5'b00101;
    for (int edge_number = 0; edge_number < latency; edge_number++) begin
      if ((seen[edge_number] & valids) != valids)
        fail($sformatf("%s reset: held valids not up before edge %0d: %b", domain, edge_number + 1, seen[edge_number]));
    end
    if (seen[latency] != 0)
      fail($sformatf("%s reset: outputs %b still up before edge %0d after the pin fell", domain, seen[latency], latency + 1));
  endtask

  // ERRORS
  task automatic arm(input string pattern, input int bit_number);
    int hits;
    hits = ldc_tb_pkg::arm_fault(pattern, bit_number);
    if (hits != 1) begin
      fail($sformatf("fault pattern \"%s\" hits %0d macros, not one", pattern, hits));
      foreach (ldc_tb_pkg::macro_names[i])
        $display("  macro %0d: %s", i, ldc_tb_pkg::macro_names[i]);
    end else begin
      $display("fault: bit %0d of macro \"%s\" stored inverted", bit_number, pattern);
    end
  endtask

  task automatic test_errors();
    int          position;
    int          frames;
    int          fault_bit;
    logic [47:0] marker;
    logic [31:0] value;
    string       tile_fault;
    string       second_tile_fault;
    string       mesh_fault;

    power_up();
    load_case("errors");
    reg_write(IRQ_ENABLE, IRQ_FRAME | IRQ_ERROR | IRQ_BIST);

    // AXI ERROR RESPONSES
    // Bursts 3, 5 and 10 get SLVERR and burst 4 DECERR. Bursts 3 and 4 end
    // two row pairs, and 4 and 5 form one, so errors come back to back both
    // ways. Burst 20 ends with SLVERR and burst 21 starts with DECERR, so two
    // bursts meet an error one cycle apart. The memory model returns the
    // right pixels with the error, and the block uses data as returned, so
    // this frame is compared whole.
    u_memory.error_of_burst[3] = 2'b10;
    u_memory.error_of_burst[4] = 2'b11;
    u_memory.error_of_burst[5] = 2'b10;
    u_memory.error_of_burst[10] = 2'b10;
    u_memory.error_of_burst[20] = 2'b10;
    u_memory.error_beats_of_burst[20] = 4'b1000;
    u_memory.error_of_burst[21] = 2'b11;
    u_memory.error_beats_of_burst[21] = 4'b0001;
    position = 0;
    frames = 0;
    run_block(position, marker, frames);
    if (frames != 1)
      fail("the errors case must start with one frame");
    wait_beats(frame_end(1), beat_timeout(frame_end(1)), "frame with error responses");
    if (u_memory.bursts < 22)
      fail($sformatf("only %0d bursts, so the error on burst 21 was never sent", u_memory.bursts));
    wait_irq_status(IRQ_FRAME, 200, "frame done after error responses");
    reg_expect(IRQ_STATUS, IRQ_FRAME | IRQ_ERROR, "IRQ_STATUS after error responses");
    wait_irq(1'b1, 8, "interrupt after error responses");
    reg_expect(ERROR_STATUS, 32'h04, "ERROR_STATUS after error responses");
    reg_expect(AXI_ERROR_COUNT, 32'd6, "AXI_ERROR_COUNT after six bad bursts");
    reg_expect(PARITY_COUNT, 32'd0, "PARITY_COUNT after error responses");
    reg_expect(FRAME_COUNT, 32'd1, "FRAME_COUNT after the frame with error responses");
    reg_write(CONTROL, 32'h2);
    reg_expect(AXI_ERROR_COUNT, 32'd0, "AXI_ERROR_COUNT after CLEAR_COUNTS");
    reg_write(ERROR_STATUS, 32'h04);
    reg_write(IRQ_STATUS, IRQ_FRAME | IRQ_ERROR);
    reg_expect(ERROR_STATUS, 32'h0, "ERROR_STATUS cleared");
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS cleared");
    u_memory.error_of_burst.delete();
    u_memory.error_beats_of_burst.delete();

    // PARITY
    // One tile bank and the first mesh bank of the case's half store a bit
    // inverted from here on. The first block runs again, so the mesh is
    // written through the faulty macro. The inverted bits change pixels, so
    // this frame's tdata is not compared; tuser, tlast, alpha and the beat
    // count are.
    u_stream.skip_data = 1'b1;
    if (!$value$plusargs("fault_bit=%d", fault_bit))
      fault_bit = 5;
    if (!$value$plusargs("fault_macro=%s", tile_fault))
      tile_fault = "tile_bank2";
    second_tile_fault = tile_fault == "tile_bank3" ? "tile_bank2" : "tile_bank3";
    mesh_fault = $sformatf("mesh_bank%0d", 2 * case_half);
    ldc_tb_pkg::clear_macro_counts();
    arm(tile_fault, fault_bit);
    arm(second_tile_fault, fault_bit);
    arm(mesh_fault, fault_bit);
    u_stream.restart(0);
    position = 0;
    frames = 0;
    run_block(position, marker, frames);
    wait_beats(frame_end(1), beat_timeout(frame_end(1)), "frame with parity errors");
    wait_irq_status(IRQ_FRAME, 200, "frame done after parity errors");
    ldc_tb_pkg::clear_faults();
    reg_expect(IRQ_STATUS, IRQ_FRAME | IRQ_ERROR, "IRQ_STATUS after parity errors");
    reg_expect(ERROR_STATUS, 32'h03, "ERROR_STATUS after tile and mesh parity errors");
    reg_expect(AXI_ERROR_COUNT, 32'd0, "AXI_ERROR_COUNT after parity errors");
    expect_parity_count("two tile banks and a mesh bank");
    reg_write(CONTROL, 32'h2);
    reg_expect(PARITY_COUNT, 32'd0, "PARITY_COUNT after CLEAR_COUNTS");
    reg_expect(FRAME_COUNT, 32'd2, "FRAME_COUNT after two frames");
    reg_write(ERROR_STATUS, 32'h3F);
    reg_write(IRQ_STATUS, 32'h7);

    // EVERY TILE BANK
    // All eight tile banks store the bit inverted, so every tile read fails
    // and up to eight errors arrive in one cycle.
    ldc_tb_pkg::clear_macro_counts();
    for (int bank = 0; bank < 8; bank++)
      arm($sformatf("tile_bank%0d", bank), fault_bit);
    u_stream.restart(0);
    position = 0;
    frames = 0;
    run_block(position, marker, frames);
    wait_beats(frame_end(1), beat_timeout(frame_end(1)), "frame with every tile bank faulty");
    wait_irq_status(IRQ_FRAME, 200, "frame done with every tile bank faulty");
    ldc_tb_pkg::clear_faults();
    reg_expect(ERROR_STATUS, 32'h01, "ERROR_STATUS with every tile bank faulty");
    expect_parity_count("every tile bank");

    // SATURATION
    // The same frame runs again from the registers as they stand, with every
    // tile bank still storing the bit inverted, until the faulty reads pass
    // 65,535. PARITY_COUNT must then read 0xFFFF.
    for (int bank = 0; bank < 8; bank++)
      arm($sformatf("tile_bank%0d", bank), fault_bit);
    for (int i = 0; i < 40 && parity_reads() <= 32'hFFFF; i++) begin
      u_stream.restart(0);
      reg_write(IRQ_STATUS, 32'h7);
      reg_write(FRAME_CMD, case_half);
      wait_beats(frame_end(1), beat_timeout(frame_end(1)), "frame run again for a saturated parity count");
      wait_irq_status(IRQ_FRAME, 200, "frame done for a saturated parity count");
    end
    ldc_tb_pkg::clear_faults();
    $display("parity count saturation: %0d reads of faulty words", parity_reads());
    if (parity_reads() <= 32'hFFFF)
      fail($sformatf("only %0d reads of faulty words, too few to saturate PARITY_COUNT", parity_reads()));
    reg_expect(PARITY_COUNT, 32'h0000_FFFF, "PARITY_COUNT after more than 65,535 parity errors");
    reg_write(CONTROL, 32'h2);
    reg_expect(PARITY_COUNT, 32'h0, "PARITY_COUNT after CLEAR_COUNTS from saturation");
    reg_write(ERROR_STATUS, 32'h3F);
    reg_write(IRQ_STATUS, 32'h7);
    expect_quiet_end("errors");
  endtask

  function automatic int parity_reads();
    int total;
    total = 0;
    foreach (ldc_tb_pkg::macro_names[i])
      if (i < 32)
        total += ldc_tb_pkg::corrupt_reads[i];
    return total;
  endfunction

  // Every functional read of a word stored with the inverted bit fails its
  // parity check and counts once, in either store.
  task automatic expect_parity_count(input string what);
    int          corrupt_reads;
    logic [31:0] value;
    corrupt_reads = 0;
    foreach (ldc_tb_pkg::macro_names[i])
      if (i < 32 && ldc_tb_pkg::corrupt_reads[i] != 0) begin
        $display("reads of faulty words in %s: %0d", ldc_tb_pkg::macro_names[i], ldc_tb_pkg::corrupt_reads[i]);
        corrupt_reads += ldc_tb_pkg::corrupt_reads[i];
      end
    reg_read(PARITY_COUNT, value);
    $display("%s: parity errors counted %0d, reads of faulty words %0d", what, value[15:0], corrupt_reads);
    if (corrupt_reads == 0 || value !== 32'(corrupt_reads))
      fail($sformatf("%s: PARITY_COUNT is %0d after %0d reads of faulty words", what, value, corrupt_reads));
  endtask

  // BIST
  task automatic run_bist(input logic [31:0] want, input string what, input bit try_mesh = 0);
    longint      start;
    logic [31:0] value;
    reg_write(IRQ_STATUS, 32'h7);
    start = core_edges;
    reg_write(CONTROL, 32'h1);
    reg_expect(STATUS, BIST_RUNNING | 32'h180, {what, ": STATUS after BIST_START"}, BIST_RUNNING | 32'h180);

    // both halves count as in use while BIST runs
    if (try_mesh) begin
      reg_read(mesh_address(0, 1, 0), value, SLVERR);
      reg_write(mesh_address(1, 1, 3), 32'h0, SLVERR);
      reg_expect(ERROR_STATUS, 32'h08, {what, ": ERROR_STATUS after a mesh write during BIST"});
      reg_write(ERROR_STATUS, 32'h08);
      reg_write(IRQ_STATUS, IRQ_ERROR);
      reg_expect(STATUS, BIST_RUNNING, {what, ": BIST still running"}, BIST_RUNNING);
    end
    wait_irq(1'b1, 10_000, {what, ": BIST done"});
    $display("%s: BIST took %0d core cycles", what, core_edges - start);
    reg_expect(STATUS, BIST_DONE | (want != 0 ? BIST_FAILED : 32'h0), {what, ": STATUS after BIST"}, 32'h1FF);
    reg_expect(IRQ_STATUS, IRQ_BIST, {what, ": IRQ_STATUS after BIST"});
    reg_expect(BIST_RESULT, want, {what, ": BIST_RESULT"});
  endtask

  function automatic int macro_bit(input string pattern);
    string name;
    int    number;
    name = ldc_tb_pkg::squeeze(pattern);
    number = name[name.len() - 1] - "0";
    return ldc_tb_pkg::contains(name, "mesh") ? 8 + number : number;
  endfunction

  // March C- writes every word five times.
  localparam int MARCH_WRITES = 5 * 256;
  localparam int MACROS = 12;

  task automatic test_bist();
    string faulty;
    int    fault_bit;
    power_up();

    // TILES AFTER BIST
    // The same frame runs before and after BIST, from one source buffer, so
    // a tag left valid through BIST would read the test patterns.
    load_case("errors");
    reg_write(IRQ_ENABLE, IRQ_FRAME | IRQ_ERROR | IRQ_BIST);
    run_case("frame before BIST");
    reg_write(IRQ_ENABLE, IRQ_BIST);
    ldc_tb_pkg::clear_macro_counts();
    run_bist(32'h0, "BIST without faults", 1'b1);
    if (ldc_tb_pkg::macro_names.size() != MACROS)
      fail($sformatf("%0d macros registered, expected %0d", ldc_tb_pkg::macro_names.size(), MACROS));
    foreach (ldc_tb_pkg::macro_names[i])
      if (i < 32 && ldc_tb_pkg::macro_writes[i] != MARCH_WRITES)
        fail($sformatf("BIST wrote %0d words of %s, March C- writes %0d",
                       ldc_tb_pkg::macro_writes[i], ldc_tb_pkg::macro_names[i], MARCH_WRITES));
    reg_write(IRQ_STATUS, 32'h7);
    reg_write(IRQ_ENABLE, IRQ_FRAME | IRQ_ERROR | IRQ_BIST);
    u_stream.restart(0);
    run_case("frame after BIST", 1);
    reg_expect(ERROR_STATUS, 32'h0, "ERROR_STATUS after the frame that followed BIST");
    reg_expect(PARITY_COUNT, 32'h0, "PARITY_COUNT after the frame that followed BIST");
    reg_write(IRQ_ENABLE, IRQ_BIST);

    if (!$value$plusargs("fault_macro=%s", faulty))
      faulty = "mesh_bank1";
    if (!$value$plusargs("fault_bit=%d", fault_bit))
      fault_bit = 77;
    arm(faulty, fault_bit);
    run_bist(32'h1 << macro_bit(faulty), {"BIST with a fault in ", faulty});
    ldc_tb_pkg::clear_faults();

    // the result is core state and stays through a cfg reset
    before_cfg_edge();
    cfg_rst_n = 1'b0;
    core_cycles(20);
    before_cfg_edge();
    cfg_rst_n = 1'b1;
    core_cycles(8);
    reg_expect(BIST_RESULT, 32'h1 << macro_bit(faulty), "BIST_RESULT after a cfg reset");
    reg_expect(STATUS, BIST_DONE | BIST_FAILED, "STATUS after a cfg reset", 32'h1FF);
    reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a cfg reset");
    reg_write(IRQ_ENABLE, IRQ_BIST);

    arm("tile_bank6", 3);
    run_bist(32'h1 << 6, "BIST with a fault in tile_bank6");
    ldc_tb_pkg::clear_faults();
    reg_write(IRQ_STATUS, 32'h7);
    reg_expect(ERROR_STATUS, 32'h0, "ERROR_STATUS after BIST");
  endtask

  // IDLE
  task automatic test_idle();
    int          position;
    int          frames;
    logic [47:0] marker;
    longint      start;
    string       name;
    power_up();
    name = file_exists({cases_root, "/idle/writes.hex"}) ? "idle" : "smoke";
    load_case(name, 1'b0);
    reg_write(IRQ_ENABLE, IRQ_FRAME | IRQ_ERROR | IRQ_BIST);
    position = 0;
    frames = 0;
    while (position < write_count)
      run_block(position, marker, frames, 1'b1);
    u_memory.clear_counts();
    u_stream.clear_counts();
    start = core_edges;
    $display("FIGURE idle_start_ns %0.1f", edge_ns(start));
    core_cycles(20_000);
    $display("FIGURE idle_end_ns %0.1f", edge_ns(core_edges));
    if (u_memory.bursts != 0)
      fail($sformatf("idle: %0d read bursts", u_memory.bursts));
    if (u_stream.valid_cycles != 0)
      fail($sformatf("idle: tvalid high in %0d cycles", u_stream.valid_cycles));
    reg_expect(STATUS, 32'h0, "STATUS at idle", 32'h1FF);
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS at idle");
    reg_expect(FRAME_COUNT, 32'h0, "FRAME_COUNT at idle");
    if (irq !== 1'b0)
      fail("irq high at idle");
  endtask

  // MAIN
  initial begin
    errors = 0;
    finishing = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int i = 0; i < 3; i++)
      staging[i] = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = "tests/cases";
    if (!$value$plusargs("frames=%d", frame_limit))
      frame_limit = 0;
    last_frame_done = 0;
    irq_for_frames = !(test_name inside {"registers", "resets", "errors", "bist"});
    $display("run %s, core_clk period %0.3f ns", test_name, period_ns);
    if (frame_limit > 0) begin
      $display("run %s ends after its first %0d frames", test_name, frame_limit);
      if (!(test_name inside {"fisheye", "conflicts", "virus", "stall"}))
        fail({"+frames is taken by the fisheye, conflicts, virus and stall runs only, not by ", test_name});
    end
    case (test_name)
      "smoke":     test_smoke();
      "conflicts": test_frames(test_name);
      "hits":      test_hits();
      "fisheye":   test_fisheye();
      "virus":     test_virus();
      "stall":     test_stall();
      "registers": test_registers();
      "resets":    test_resets();
      "errors":    test_errors();
      "bist":      test_bist();
      "idle":      test_idle();
      "hazards":   test_hazards();
      default:     fail({"unknown test ", test_name});
    endcase
    core_cycles(10);
    finish_run();
  end

endmodule
