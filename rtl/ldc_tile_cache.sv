// Tile cache: tags and replay, fill engine, bank arbiter, eight tile banks and the crossbar.
module ldc_tile_cache
  import ldc_pkg::*;
(
  input  logic                   clk,
  input  logic                   tag_rst,
  input  logic                   fill_rst,
  input  logic                   bank_rst,      // arbiter and events
  input  logic                   crossbar_rst,
  input  logic                   port_rst,      // AXI4 read port
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_params_t          params,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   invalidate,
  output logic                   cache_idle,

  input  logic                   pair_valid,
  input  pair_request_t          pair,
  output logic                   pair_hold,

  input  logic                   probe_valid,
  input  logic [TILE_X_BITS-1:0] probe_tile_x,
  input  logic [TILE_Y_BITS-1:0] probe_tile_y,
  input  logic [5:0]             probe_line,
  output logic                   probe_ready,
  input  logic [5:0]             raster_line,

  input  logic                   stream_hold,
  output logic                   pixels_valid,
  output pair_pixels_t           pixels,

  output logic [3:0]             m_axi_arid,
  output logic [39:0]            m_axi_araddr,
  output logic [7:0]             m_axi_arlen,
  output logic [2:0]             m_axi_arsize,
  output logic [1:0]             m_axi_arburst,
  output logic [3:0]             m_axi_arcache,
  output logic [2:0]             m_axi_arprot,
  output logic                   m_axi_arvalid,
  input  logic                   m_axi_arready,
  input  logic [3:0]             m_axi_rid,
  input  logic [127:0]           m_axi_rdata,
  input  logic [1:0]             m_axi_rresp,
  input  logic                   m_axi_rlast,
  input  logic                   m_axi_rvalid,
  output logic                   m_axi_rready,

  output logic [5:0]             tile_parity_count,   // parity errors, sent as a count
  output logic                   axi_error_event,

  input  logic                   bist_mode,
  input  logic                   bist_ce,
  input  logic                   bist_we,
  input  logic [7:0]             bist_addr,
  input  logic [127:0]           bist_wdata,
  output logic [8*128-1:0]       bist_rdata
);

  // TAGS
  logic [7:0]             bank_reserved;
  logic [7:0]             read_request;
  logic [7:0][7:0]        read_index;
  logic                   pass_valid;
  logic [1:0]             pass_lanes;
  logic                   pass_last;
  logic [1:0][3:0][4:0]   pass_select;
  logic [1:0][37:0]       pass_side;
  pair_marks_t            pass_marks;
  logic                   demand_push;
  logic                   prefetch_push;
  logic [5:0]             alloc_slot;
  logic [TILE_X_BITS-1:0] alloc_tile_x;
  logic [TILE_Y_BITS-1:0] alloc_tile_y;
  logic                   demand_full;
  logic                   prefetch_full;
  logic                   tile_done;
  logic [5:0]             tile_done_slot;
  logic                   tag_busy;

  ldc_tag u_tag (
    .clk            (clk),
    .rst            (tag_rst),
    .invalidate     (invalidate),
    .pair_valid     (pair_valid),
    .pair           (pair),
    .pair_hold      (pair_hold),
    .probe_valid    (probe_valid),
    .probe_tile_x   (probe_tile_x),
    .probe_tile_y   (probe_tile_y),
    .probe_line     (probe_line),
    .probe_ready    (probe_ready),
    .raster_line    (raster_line),
    .stream_hold    (stream_hold),
    .bank_reserved  (bank_reserved),
    .read_request   (read_request),
    .read_index     (read_index),
    .pass_valid     (pass_valid),
    .pass_lanes     (pass_lanes),
    .pass_last      (pass_last),
    .pass_select    (pass_select),
    .pass_side      (pass_side),
    .pass_marks     (pass_marks),
    .demand_push    (demand_push),
    .prefetch_push  (prefetch_push),
    .alloc_slot     (alloc_slot),
    .alloc_tile_x   (alloc_tile_x),
    .alloc_tile_y   (alloc_tile_y),
    .demand_full    (demand_full),
    .prefetch_full  (prefetch_full),
    .tile_done      (tile_done),
    .tile_done_slot (tile_done_slot),
    .busy           (tag_busy)
  );

  // FILL
  logic [7:0]        write_request;
  logic [7:0][7:0]   write_index;
  logic [7:0]        write_grant;
  logic [7:0][127:0] write_data;
  logic              axi_error;
  logic              fill_busy;

  ldc_fill u_fill (
    .clk             (clk),
    .rst             (fill_rst),
    .port_rst        (port_rst),
    .src_base        (params.src_base),
    .src_stride      (params.src_stride),
    .demand_push     (demand_push),
    .demand_slot     (alloc_slot),
    .demand_tile_x   (alloc_tile_x),
    .demand_tile_y   (alloc_tile_y),
    .demand_full     (demand_full),
    .prefetch_push   (prefetch_push),
    .prefetch_slot   (alloc_slot),
    .prefetch_tile_x (alloc_tile_x),
    .prefetch_tile_y (alloc_tile_y),
    .prefetch_full   (prefetch_full),
    .tile_done       (tile_done),
    .tile_done_slot  (tile_done_slot),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arcache   (m_axi_arcache),
    .m_axi_arprot    (m_axi_arprot),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .write_request   (write_request),
    .write_index     (write_index),
    .write_grant     (write_grant),
    .write_data      (write_data),
    .axi_error       (axi_error),
    .busy            (fill_busy)
  );

  // BANK GRANT
  logic [7:0]      bank_ce;
  logic [7:0]      bank_we;
  logic [7:0][7:0] bank_addr;

  ldc_bank_arbiter #(
    .BANKS      (8),
    .WAIT_LIMIT (16)
  ) u_bank_arbiter (
    .clk           (clk),
    .rst           (bank_rst),
    .read_request  (read_request),
    .read_index    (read_index),
    .write_request (write_request),
    .write_index   (write_index),
    .write_grant   (write_grant),
    .reserved      (bank_reserved),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr)
  );

  // TILE BANKS
  logic [7:0][127:0] bank_rdata;
  logic [7:0]        bank_parity_error;

  for (genvar bank = 0; bank < 8; bank++) begin : u_tile_bank
    /* verilator lint_off UNUSEDSIGNAL */
    logic rdata_valid;
    /* verilator lint_on UNUSEDSIGNAL */

    ldc_sram_256x128 #(
      .MESH_PARITY (1'b0)
    ) u_sram (
      .clk          (clk),
      .ce           (bank_ce[bank]),
      .we           (bank_we[bank]),
      .addr         (bank_addr[bank]),
      .wdata        (write_data[bank]),
      .rdata        (bank_rdata[bank]),
      .rdata_valid  (rdata_valid),
      .parity_error (bank_parity_error[bank]),
      .bist_mode    (bist_mode),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_wdata   (bist_wdata)
    );

    assign bist_rdata[128*bank+:128] = bank_rdata[bank];
  end

  // CROSSBAR
  logic crossbar_busy;

  ldc_crossbar u_crossbar (
    .clk          (clk),
    .rst          (crossbar_rst),
    .pass_valid   (pass_valid),
    .pass_lanes   (pass_lanes),
    .pass_last    (pass_last),
    .pass_select  (pass_select),
    .pass_side    (pass_side),
    .pass_marks   (pass_marks),
    .bank_rdata   (bank_rdata),
    .pixels_valid (pixels_valid),
    .pixels       (pixels),
    .busy         (crossbar_busy)
  );

  // EVENTS
  // Parity errors are counted per bank read. Several banks can fail in one
  // cycle, so the count is registered before it is added up. Up to 32 errors
  // arrive in the four cycles of one pulse and a pulse carries up to 63, so
  // every error reaches PARITY_COUNT.
  logic [7:0] parity_errors;
  logic [3:0] parity_count;
  logic       parity_busy;
  logic       axi_error_busy;

  always_ff @(posedge clk) begin
    if (bank_rst) begin
      parity_errors <= '0;
    end else begin
      parity_errors <= bank_parity_error;
    end
  end

  always_comb begin
    parity_count = '0;
    for (int bank = 0; bank < 8; bank++) begin
      parity_count = parity_count + 4'(parity_errors[bank]);
    end
  end

  ldc_event_pulse #(
    .ADD_BITS   (4),
    .COUNT_BITS (7),
    .SEND_BITS  (6)
  ) u_parity_event (
    .clk   (clk),
    .rst   (bank_rst),
    .add   (parity_count),
    .pulse (tile_parity_count),
    .busy  (parity_busy)
  );

  ldc_event_pulse #(
    .ADD_BITS   (1),
    .COUNT_BITS (3),
    .SEND_BITS  (1)
  ) u_axi_error_event (
    .clk   (clk),
    .rst   (bank_rst),
    .add   (axi_error),
    .pulse (axi_error_event),
    .busy  (axi_error_busy)
  );

  assign cache_idle = ~tag_busy & ~fill_busy & ~crossbar_busy & ~parity_busy & ~axi_error_busy
                    & (parity_errors == '0);

endmodule
