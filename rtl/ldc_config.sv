// Register interface, mesh window, frame command queue and interrupt on the AXI4-Lite slave.
module ldc_config
  import ldc_pkg::*;
(
  input  logic          clk,                // cfg_clk
  input  logic          rst,

  // AXI4-Lite slave
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   s_axil_awaddr,      // bits [1:0] ignored
  input  logic [2:0]    s_axil_awprot,      // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   s_axil_araddr,      // bits [1:0] ignored
  input  logic [2:0]    s_axil_arprot,      // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic          irq,

  // Frame commands
  output logic          frame_cmd_valid,
  output frame_params_t frame_cmd_params,
  input  logic          frame_cmd_take,
  input  logic          frame_done,
  input  logic          frame_running,
  input  logic          running_half,
  input  logic          core_in_reset,

  // Mesh store access
  output logic          mesh_req,
  output logic          mesh_we,
  output logic          mesh_half,
  output logic [8:0]    mesh_word,
  output logic [127:0]  mesh_wdata,
  input  logic          mesh_ack,
  input  logic [127:0]  mesh_rdata,

  // Events
  input  logic [5:0]    tile_parity_count,    // errors of one pulse, zero between pulses
  input  logic [3:0]    mesh_parity_count,
  input  logic          axi_error_event,

  // Memory test
  output logic          bist_start,
  input  logic          bist_running,
  input  logic          bist_done,
  input  logic [11:0]   bist_fail
);

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE    = 32'h4C44_0100;

  // Register offsets in words
  localparam logic [4:0] REG_ID              = 5'h00;
  localparam logic [4:0] REG_CONTROL         = 5'h01;
  localparam logic [4:0] REG_STATUS          = 5'h02;
  localparam logic [4:0] REG_IRQ_STATUS      = 5'h03;
  localparam logic [4:0] REG_IRQ_ENABLE      = 5'h04;
  localparam logic [4:0] REG_ERROR_STATUS    = 5'h05;
  localparam logic [4:0] REG_AXI_ERROR_COUNT = 5'h06;
  localparam logic [4:0] REG_PARITY_COUNT    = 5'h07;
  localparam logic [4:0] REG_SRC_BASE_LO     = 5'h08;
  localparam logic [4:0] REG_SRC_BASE_HI     = 5'h09;
  localparam logic [4:0] REG_SRC_STRIDE      = 5'h0A;
  localparam logic [4:0] REG_SRC_SIZE        = 5'h0B;
  localparam logic [4:0] REG_OUT_SIZE        = 5'h0C;
  localparam logic [4:0] REG_STRIPE_WIDTH    = 5'h0D;
  localparam logic [4:0] REG_MESH_GEOMETRY   = 5'h0E;
  localparam logic [4:0] REG_STRENGTH_R      = 5'h0F;
  localparam logic [4:0] REG_STRENGTH_G      = 5'h10;
  localparam logic [4:0] REG_STRENGTH_B      = 5'h11;
  localparam logic [4:0] REG_FRAME_CMD       = 5'h12;
  localparam logic [4:0] REG_FRAME_COUNT     = 5'h13;
  localparam logic [4:0] REG_BIST_RESULT     = 5'h14;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_MESH_REQUEST,
    ENGINE_MESH_RELEASE,
    ENGINE_RESPOND
  } engine_state_t;

  // Channel holding
  logic          aw_ready;
  logic          w_ready;
  logic          ar_ready;
  logic          aw_held;
  logic          w_held;
  logic          ar_held;
  logic          aw_held_next;
  logic          w_held_next;
  logic          ar_held_next;
  logic          aw_take;
  logic          w_take;
  logic          ar_take;
  logic          write_finish;
  logic          read_finish;
  logic [15:2]   write_address;
  logic [31:0]   write_data;
  logic [3:0]    write_strobe;
  logic [15:2]   read_address;

  // Transaction engine
  engine_state_t engine_state;
  logic          write_go;
  logic          read_go;
  logic          response_is_read;
  logic          b_valid;
  logic [1:0]    b_resp;
  logic          r_valid;
  logic [1:0]    r_resp;
  logic [31:0]   r_data;

  // Address decode
  logic          write_is_register;
  logic          write_is_mesh;
  logic [4:0]    write_register;
  logic [31:0]   write_mask;
  logic [1:0]    write_lane;
  logic          write_half;
  logic          write_mesh_reserved;
  logic          write_mesh_refused;
  logic          write_mesh_error;
  logic          write_mesh_store;
  logic          read_is_register;
  logic          read_is_mesh;
  logic [4:0]    read_register;
  logic [1:0]    read_lane;
  logic          read_half;
  logic          read_mesh_error;
  logic [31:0]   register_value;

  // Registers
  logic [2:0]    irq_status;
  logic [2:0]    irq_enable;
  logic [5:0]    error_status;
  logic [15:0]   axi_error_count;
  logic [15:0]   parity_count;
  logic [15:0]   frame_count;
  logic [39:6]   src_base;
  logic [23:6]   src_stride;
  logic [11:0]   src_width;
  logic [11:0]   src_height;
  logic [11:0]   out_width;
  logic [11:0]   out_height;
  logic [11:0]   stripe_width;
  logic [2:0]    pitch_x_log2;
  logic [2:0]    pitch_y_log2;
  logic [9:0]    mesh_columns;
  logic [9:0]    strength_r;
  logic [9:0]    strength_g;
  logic [9:0]    strength_b;
  logic [31:0]   staged_even_position;      // lane 0, dx and dy of the even vertex
  logic [29:0]   staged_even_gains;         // lane 1 without its parity bits
  logic [31:0]   staged_odd_position;       // lane 2

  // Write actions
  logic          register_write;
  logic          control_write;
  logic          frame_cmd_write;
  logic          clear_counts;
  logic          bist_request;
  logic          queue_push;
  logic          queue_overflow;
  logic          mesh_refused;
  logic [2:0]    irq_status_clear;
  logic [5:0]    error_status_clear;

  // Frame tracking
  frame_params_t frame_fields;
  logic [1:0]    queue_count;
  logic [1:0]    half_queued;
  logic          queue_full;
  logic          head_valid;
  logic          take_seen;
  logic          done_seen;
  logic          taken;                     // taken by the core, completion not yet seen
  logic          taken_half;
  logic          abort_pending;
  logic          abort_report;
  logic [1:0]    half_in_use;
  logic          block_idle;
  logic          bist_active;
  logic          bist_done_previous;

  // Events and counters
  logic [5:0]    error_set;
  logic [2:0]    irq_set;
  logic [15:0]   axi_error_base;
  logic [15:0]   parity_base;
  logic [16:0]   axi_error_sum;
  logic [16:0]   parity_sum;
  logic          tile_parity_event;
  logic          mesh_parity_event;

  // AXI4-LITE HANDSHAKES
  // Every ready and valid is gated by the reset, which acts on the flip-flops only at the
  // next edge, so that no transfer completes in the first cycle of a reset.
  assign s_axil_awready = aw_ready & ~rst;
  assign s_axil_wready  = w_ready & ~rst;
  assign s_axil_arready = ar_ready & ~rst;
  assign s_axil_bvalid  = b_valid & ~rst;
  assign s_axil_bresp   = b_resp;
  assign s_axil_rvalid  = r_valid & ~rst;
  assign s_axil_rresp   = r_resp;
  assign s_axil_rdata   = r_data;

  assign aw_take      = s_axil_awvalid & s_axil_awready;
  assign w_take       = s_axil_wvalid & s_axil_wready;
  assign ar_take      = s_axil_arvalid & s_axil_arready;
  assign write_finish = s_axil_bvalid & s_axil_bready;
  assign read_finish  = s_axil_rvalid & s_axil_rready;

  assign aw_held_next = aw_take | (aw_held & ~write_finish);
  assign w_held_next  = w_take | (w_held & ~write_finish);
  assign ar_held_next = ar_take | (ar_held & ~read_finish);

  // The readies come from flip-flops, so no input reaches an output in the same cycle.
  // A read held alone blocks new writes. A read accepted together with a write part waits
  // until that write has completed, which serves the write first.
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held  <= 1'b0;
      w_held   <= 1'b0;
      ar_held  <= 1'b0;
      aw_ready <= 1'b1;
      w_ready  <= 1'b1;
      ar_ready <= 1'b1;
    end else begin
      aw_held  <= aw_held_next;
      w_held   <= w_held_next;
      ar_held  <= ar_held_next;
      aw_ready <= ~aw_held_next & (w_held_next | ~ar_held_next);
      w_ready  <= ~w_held_next & (aw_held_next | ~ar_held_next);
      ar_ready <= ~ar_held_next & ~aw_held_next & ~w_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      write_address <= s_axil_awaddr[15:2];
    end
    if (w_take) begin
      write_data   <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
    if (ar_take) begin
      read_address <= s_axil_araddr[15:2];
    end
  end

  // ADDRESS DECODE
  // Registers below 0x8000, the mesh window from 0x8000 to 0xBFFF, nothing above.
  assign write_is_register   = ~write_address[15] & (write_address[14:7] == 8'd0);
  assign write_is_mesh       = write_address[15];
  assign write_register      = write_address[6:2];
  assign write_lane          = write_address[3:2];
  assign write_half          = write_address[13];
  assign write_mesh_reserved = write_address[14];
  assign write_mask          = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  assign read_is_register = ~read_address[15] & (read_address[14:7] == 8'd0);
  assign read_is_mesh     = read_address[15];
  assign read_register    = read_address[6:2];
  assign read_lane        = read_address[3:2];
  assign read_half        = read_address[13];

  // MESH ACCESS RULES
  // The mesh store is reset with the core, so every mesh access is refused while the core
  // is in reset, also one to the staging register.
  assign write_mesh_refused = ~write_mesh_reserved & half_in_use[write_half];
  assign write_mesh_error   = write_mesh_reserved | write_mesh_refused | (write_strobe != 4'hF) | core_in_reset;
  assign write_mesh_store   = write_is_mesh & ~write_mesh_error & (write_lane == 2'd3);
  assign read_mesh_error    = read_address[14] | half_in_use[read_half] | core_in_reset;

  // TRANSACTION ENGINE
  // A mesh access waits for the acknowledge of an earlier request to fall, which also covers
  // a request dropped by a reset of this domain. Register writes do not look at the core's
  // signals here, to keep them off the paths to the wide register enables.
  assign write_go = (engine_state == ENGINE_IDLE) & aw_held & w_held & ~(write_is_mesh & mesh_ack);
  assign read_go  = (engine_state == ENGINE_IDLE) & ar_held & ~aw_held & ~w_held & ~(read_is_mesh & mesh_ack);

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_state     <= ENGINE_IDLE;
      response_is_read <= 1'b0;
      b_valid          <= 1'b0;
      b_resp           <= RESP_OKAY;
      r_valid          <= 1'b0;
      r_resp           <= RESP_OKAY;
      r_data           <= 32'd0;
      mesh_req         <= 1'b0;
      mesh_we          <= 1'b0;
      mesh_half        <= 1'b0;
      mesh_word        <= 9'd0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (write_go) begin
            response_is_read <= 1'b0;
            if (write_mesh_store) begin
              mesh_req     <= 1'b1;
              mesh_we      <= 1'b1;
              mesh_half    <= write_half;
              mesh_word    <= write_address[12:4];
              b_resp       <= RESP_OKAY;
              engine_state <= ENGINE_MESH_REQUEST;
            end else begin
              b_valid      <= 1'b1;
              b_resp       <= (write_is_mesh & write_mesh_error) | queue_overflow ? RESP_SLVERR : RESP_OKAY;
              engine_state <= ENGINE_RESPOND;
            end
          end else if (read_go) begin
            response_is_read <= 1'b1;
            if (read_is_mesh && !read_mesh_error) begin
              mesh_req     <= 1'b1;
              mesh_we      <= 1'b0;
              mesh_half    <= read_half;
              mesh_word    <= read_address[12:4];
              r_resp       <= RESP_OKAY;
              engine_state <= ENGINE_MESH_REQUEST;
            end else begin
              r_valid      <= 1'b1;
              r_resp       <= read_is_mesh ? RESP_SLVERR : RESP_OKAY;
              r_data       <= read_is_register ? register_value : 32'd0;
              engine_state <= ENGINE_RESPOND;
            end
          end
        end

        // The mesh store keeps the acknowledge of an access that it has taken through a core
        // reset. A request that it has not taken when the core enters reset is refused.
        ENGINE_MESH_REQUEST: begin
          if (mesh_ack) begin
            mesh_req     <= 1'b0;
            engine_state <= ENGINE_MESH_RELEASE;
            if (response_is_read) begin
              r_data <= mesh_rdata[read_lane*32 +: 32];
            end
          end else if (core_in_reset) begin
            mesh_req     <= 1'b0;
            b_valid      <= ~response_is_read;
            b_resp       <= RESP_SLVERR;
            r_valid      <= response_is_read;
            r_resp       <= RESP_SLVERR;
            r_data       <= 32'd0;
            engine_state <= ENGINE_RESPOND;
          end
        end

        ENGINE_MESH_RELEASE: begin
          if (!mesh_ack) begin
            b_valid      <= ~response_is_read;
            r_valid      <= response_is_read;
            engine_state <= ENGINE_RESPOND;
          end
        end

        default: begin
          if (write_finish || read_finish) begin
            b_valid      <= 1'b0;
            r_valid      <= 1'b0;
            engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  // MESH WORD
  // Lanes 0 to 2 wait in the staging register. The mesh store recomputes both parity bits
  // of each vertex, so they are neither staged nor sent.
  always_ff @(posedge clk) begin
    if (rst) begin
      staged_even_position <= 32'd0;
      staged_even_gains    <= 30'd0;
      staged_odd_position  <= 32'd0;
    end else if (write_go && write_is_mesh && !write_mesh_error) begin
      case (write_lane)
        2'd0: begin
          staged_even_position <= write_data;
        end
        2'd1: begin
          staged_even_gains <= write_data[29:0];
        end
        2'd2: begin
          staged_odd_position <= write_data;
        end
        default: begin
        end
      endcase
    end
  end

  // The write data and the staging register stay unchanged until the response, so the store
  // word needs no register of its own.
  assign mesh_wdata = {2'b00, write_data[29:0], staged_odd_position, 2'b00, staged_even_gains, staged_even_position};

  // WRITE ACTIONS
  assign register_write  = (engine_state == ENGINE_IDLE) & aw_held & w_held & write_is_register;
  assign control_write   = register_write & (write_register == REG_CONTROL) & write_strobe[0];
  assign frame_cmd_write = register_write & (write_register == REG_FRAME_CMD) & write_strobe[0];
  assign clear_counts    = control_write & write_data[1];
  assign bist_request    = control_write & write_data[0] & block_idle;
  assign queue_push      = frame_cmd_write & ~queue_full;
  assign queue_overflow  = frame_cmd_write & queue_full;
  assign mesh_refused    = write_go & write_is_mesh & write_mesh_refused;

  assign irq_status_clear   = (register_write && write_register == REG_IRQ_STATUS) ? write_data[2:0] & write_mask[2:0] : 3'd0;
  assign error_status_clear = (register_write && write_register == REG_ERROR_STATUS) ? write_data[5:0] & write_mask[5:0] : 6'd0;

  // FRAME FIELDS AND ENABLES
  always_ff @(posedge clk) begin
    if (rst) begin
      src_base     <= '0;
      src_stride   <= '0;
      src_width    <= '0;
      src_height   <= '0;
      out_width    <= '0;
      out_height   <= '0;
      stripe_width <= '0;
      pitch_x_log2 <= '0;
      pitch_y_log2 <= '0;
      mesh_columns <= '0;
      strength_r   <= 10'h100;
      strength_g   <= 10'h100;
      strength_b   <= 10'h100;
      irq_enable   <= '0;
    end else if (register_write) begin
      case (write_register)
        REG_SRC_BASE_LO: begin
          src_base[31:6] <= (src_base[31:6] & ~write_mask[31:6]) | (write_data[31:6] & write_mask[31:6]);
        end
        REG_SRC_BASE_HI: begin
          src_base[39:32] <= (src_base[39:32] & ~write_mask[7:0]) | (write_data[7:0] & write_mask[7:0]);
        end
        REG_SRC_STRIDE: begin
          src_stride <= (src_stride & ~write_mask[23:6]) | (write_data[23:6] & write_mask[23:6]);
        end
        REG_SRC_SIZE: begin
          src_width  <= (src_width & ~write_mask[11:0]) | (write_data[11:0] & write_mask[11:0]);
          src_height <= (src_height & ~write_mask[27:16]) | (write_data[27:16] & write_mask[27:16]);
        end
        REG_OUT_SIZE: begin
          out_width  <= (out_width & ~write_mask[11:0]) | (write_data[11:0] & write_mask[11:0]);
          out_height <= (out_height & ~write_mask[27:16]) | (write_data[27:16] & write_mask[27:16]);
        end
        REG_STRIPE_WIDTH: begin
          stripe_width <= (stripe_width & ~write_mask[11:0]) | (write_data[11:0] & write_mask[11:0]);
        end
        REG_MESH_GEOMETRY: begin
          pitch_x_log2 <= (pitch_x_log2 & ~write_mask[2:0]) | (write_data[2:0] & write_mask[2:0]);
          pitch_y_log2 <= (pitch_y_log2 & ~write_mask[6:4]) | (write_data[6:4] & write_mask[6:4]);
          mesh_columns <= (mesh_columns & ~write_mask[25:16]) | (write_data[25:16] & write_mask[25:16]);
        end
        REG_STRENGTH_R: begin
          strength_r <= (strength_r & ~write_mask[9:0]) | (write_data[9:0] & write_mask[9:0]);
        end
        REG_STRENGTH_G: begin
          strength_g <= (strength_g & ~write_mask[9:0]) | (write_data[9:0] & write_mask[9:0]);
        end
        REG_STRENGTH_B: begin
          strength_b <= (strength_b & ~write_mask[9:0]) | (write_data[9:0] & write_mask[9:0]);
        end
        REG_IRQ_ENABLE: begin
          irq_enable <= (irq_enable & ~write_mask[2:0]) | (write_data[2:0] & write_mask[2:0]);
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    frame_fields.src_base     = src_base;
    frame_fields.src_stride   = src_stride;
    frame_fields.src_width    = src_width;
    frame_fields.src_height   = src_height;
    frame_fields.out_width    = out_width;
    frame_fields.out_height   = out_height;
    frame_fields.stripe_width = stripe_width;
    frame_fields.pitch_x_log2 = pitch_x_log2;
    frame_fields.pitch_y_log2 = pitch_y_log2;
    frame_fields.mesh_columns = mesh_columns;
    frame_fields.mesh_half    = write_data[0];
    frame_fields.strength_r   = strength_r;
    frame_fields.strength_g   = strength_g;
    frame_fields.strength_b   = strength_b;
  end

  // COMMAND QUEUE
  // The core's take pulse lasts two core cycles, so it is seen on exactly one edge here.
  assign take_seen = frame_cmd_take & head_valid;
  assign done_seen = frame_done & taken;

  ldc_frame_queue u_frame_queue (
    .clk         (clk),
    .rst         (rst),
    .push        (queue_push),
    .push_params (frame_fields),
    .pop         (take_seen),
    .head_valid  (head_valid),
    .head_params (frame_cmd_params),
    .count       (queue_count),
    .half_queued (half_queued)
  );

  assign frame_cmd_valid = head_valid & ~rst;
  assign queue_full      = queue_count == 2'd2;

  // RUNNING FRAME
  // A frame taken and not yet reported done is aborted when the core enters reset. Its error
  // bit is raised once the core has left reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      taken         <= 1'b0;
      taken_half    <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      if (take_seen) begin
        taken      <= 1'b1;
        taken_half <= frame_cmd_params.mesh_half;
      end else if (done_seen || core_in_reset) begin
        taken <= 1'b0;
      end
      if (taken && core_in_reset && !done_seen && !take_seen) begin
        abort_pending <= 1'b1;
      end else if (!core_in_reset) begin
        abort_pending <= 1'b0;
      end
    end
  end

  assign abort_report = abort_pending & ~core_in_reset;

  // HALVES IN USE
  // The memory test overwrites both halves, so it holds both while it runs.
  assign bist_active = bist_start | bist_running;

  always_comb begin
    half_in_use = half_queued;
    if (taken) begin
      half_in_use[taken_half] = 1'b1;
    end
    if (frame_running) begin
      half_in_use[running_half] = 1'b1;
    end
    if (bist_active) begin
      half_in_use = 2'b11;
    end
  end

  // MEMORY TEST START
  assign block_idle = ~head_valid & ~taken & ~frame_running & ~bist_active & ~core_in_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= bist_request;
    end
  end

  // Loaded in reset as well, so a run that ended before a reset raises no interrupt after it.
  always_ff @(posedge clk) begin
    bist_done_previous <= bist_done;
  end

  // STATUS BITS
  assign tile_parity_event = |tile_parity_count;
  assign mesh_parity_event = |mesh_parity_count;
  assign error_set = {abort_report, queue_overflow, mesh_refused, axi_error_event, mesh_parity_event, tile_parity_event};
  assign irq_set   = {bist_done & ~bist_done_previous, |error_set, done_seen};

  always_ff @(posedge clk) begin
    if (rst) begin
      error_status <= '0;
      irq_status   <= '0;
    end else begin
      error_status <= (error_status & ~error_status_clear) | error_set;
      irq_status   <= (irq_status & ~irq_status_clear) | irq_set;
    end
  end

  // COUNTERS
  // A clear and an event on one edge leave the count at the new events.
  assign axi_error_base = clear_counts ? 16'd0 : axi_error_count;
  assign parity_base    = clear_counts ? 16'd0 : parity_count;
  assign axi_error_sum  = {1'b0, axi_error_base} + {16'd0, axi_error_event};
  assign parity_sum     = {1'b0, parity_base} + 17'(tile_parity_count) + 17'(mesh_parity_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_error_count <= '0;
      parity_count    <= '0;
      frame_count     <= '0;
    end else begin
      axi_error_count <= axi_error_sum[16] ? 16'hFFFF : axi_error_sum[15:0];
      parity_count    <= parity_sum[16] ? 16'hFFFF : parity_sum[15:0];
      if (done_seen) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  // READ MUX
  always_comb begin
    register_value = 32'd0;
    case (read_register)
      REG_ID: begin
        register_value = ID_VALUE;
      end
      REG_STATUS: begin
        register_value[0]   = frame_running | taken;
        register_value[2:1] = queue_count;
        register_value[3]   = queue_full;
        register_value[4]   = bist_active;
        register_value[5]   = bist_done;
        register_value[6]   = |bist_fail;
        register_value[8:7] = half_in_use;
      end
      REG_IRQ_STATUS: begin
        register_value[2:0] = irq_status;
      end
      REG_IRQ_ENABLE: begin
        register_value[2:0] = irq_enable;
      end
      REG_ERROR_STATUS: begin
        register_value[5:0] = error_status;
      end
      REG_AXI_ERROR_COUNT: begin
        register_value[15:0] = axi_error_count;
      end
      REG_PARITY_COUNT: begin
        register_value[15:0] = parity_count;
      end
      REG_SRC_BASE_LO: begin
        register_value[31:6] = src_base[31:6];
      end
      REG_SRC_BASE_HI: begin
        register_value[7:0] = src_base[39:32];
      end
      REG_SRC_STRIDE: begin
        register_value[23:6] = src_stride;
      end
      REG_SRC_SIZE: begin
        register_value[11:0]  = src_width;
        register_value[27:16] = src_height;
      end
      REG_OUT_SIZE: begin
        register_value[11:0]  = out_width;
        register_value[27:16] = out_height;
      end
      REG_STRIPE_WIDTH: begin
        register_value[11:0] = stripe_width;
      end
      REG_MESH_GEOMETRY: begin
        register_value[2:0]   = pitch_x_log2;
        register_value[6:4]   = pitch_y_log2;
        register_value[25:16] = mesh_columns;
      end
      REG_STRENGTH_R: begin
        register_value[9:0] = strength_r;
      end
      REG_STRENGTH_G: begin
        register_value[9:0] = strength_g;
      end
      REG_STRENGTH_B: begin
        register_value[9:0] = strength_b;
      end
      REG_FRAME_COUNT: begin
        register_value[15:0] = frame_count;
      end
      REG_BIST_RESULT: begin
        register_value[11:0] = bist_fail;
      end
      default: begin
      end
    endcase
  end

  // INTERRUPT
  assign irq = |(irq_status & irq_enable) & ~rst;

endmodule
