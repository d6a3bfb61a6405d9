// Frame controller and output pair stepper.
module ldc_raster import ldc_pkg::*; (
  input  logic          clk,
  input  logic          rst,

  // frame commands
  input  logic          frame_cmd_valid,
  input  frame_params_t frame_cmd_params,
  output logic          frame_cmd_take,
  output logic          frame_done,
  output logic          frame_running,
  output logic          running_half,
  input  logic          bist_busy,
  input  logic          cache_idle,
  input  logic          mesh_idle,         // every mesh read returned and its parity event sent
  input  logic          frame_sent,        // last beat of the frame accepted by the stream
  input  logic          lead_done,         // the lookahead has probed the first lines
  input  logic          lookahead_stopped,
  output logic          lookahead_run,     // from the start to the last pair
  output logic          invalidate,
  output logic          start,             // frame start for the pipeline units
  output frame_params_t params,
  output logic [11:0]   src_x_max,         // SRC_WIDTH - 1
  output logic [11:0]   src_y_max,         // SRC_HEIGHT - 1

  // output pairs
  input  logic          step_enable,
  output logic          pair_valid,
  output logic [11:0]   pair_x,            // even pixel
  output logic [11:0]   pair_y,
  output logic          line_first,
  output logic          line_last,
  output logic          frame_first,
  output logic          frame_last,
  output logic [15:0]   line_index
);

  typedef enum logic [2:0] {
    IDLE,
    WAKE,
    RUN,
    DONE
  } state_t;

  state_t      state;
  logic [2:0]  count;
  logic        sent;

  logic        lines_valid;
  logic [11:0] stripe_x;
  logic [11:0] stripe_end;
  logic [11:0] y;
  logic        last_row;
  logic        last_line;
  logic [11:0] x;
  logic [11:0] x_next;
  logic        first_pending;
  logic        line_pending;
  logic        emit;
  logic        pair_end;
  logic        primed;

  // FRAME CONTROL
  // The take pulse and every later step wait for the gated units: a gate opens
  // two edges after its enable register sees the frame, so start and
  // invalidate are sent on the fifth cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      count <= '0;
      sent <= 1'b0;
      frame_cmd_take <= 1'b0;
      frame_done <= 1'b0;
      frame_running <= 1'b0;
      invalidate <= 1'b0;
      start <= 1'b0;
    end else begin
      invalidate <= 1'b0;
      start <= 1'b0;
      case (state)
        IDLE: begin
          frame_done <= 1'b0;
          if (frame_cmd_valid && cache_idle && !bist_busy) begin
            state <= WAKE;
            count <= '0;
            sent <= 1'b0;
            frame_cmd_take <= 1'b1;
            frame_running <= 1'b1;
          end
        end
        WAKE: begin
          count <= count + 3'd1;
          frame_cmd_take <= (count == 3'd0);
          if (count == 3'd4) begin
            state <= RUN;
            invalidate <= 1'b1;
            start <= 1'b1;
          end
        end
        RUN: begin
          if (frame_sent) begin
            sent <= 1'b1;
          end
          if (sent && cache_idle && mesh_idle && lookahead_stopped) begin
            state <= DONE;
            count <= '0;
            frame_done <= 1'b1;
          end
        end
        DONE: begin
          count <= count + 3'd1;
          if (count == 3'd1) begin
            state <= IDLE;
            frame_done <= 1'b0;
            frame_running <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // FRAME PARAMETERS
  always_ff @(posedge clk) begin
    if (rst) begin
      params <= '0;
    end else if (state == IDLE && frame_cmd_valid && cache_idle && !bist_busy) begin
      params <= frame_cmd_params;
    end
  end

  always_ff @(posedge clk) begin
    src_x_max <= params.src_width - 12'd1;
    src_y_max <= params.src_height - 12'd1;
  end

  assign running_half = params.mesh_half;

  // LINES
  ldc_line_step u_lines (
    .clk          (clk),
    .rst          (rst),
    .start        (start),
    .advance      (step_enable && emit && pair_end),
    .out_width    (params.out_width),
    .out_height   (params.out_height),
    .stripe_width (params.stripe_width),
    .valid        (lines_valid),
    .stripe_x     (stripe_x),
    .stripe_end   (stripe_end),
    .y            (y),
    .last_row     (last_row),
    .last_line    (last_line),
    .line_index   (line_index)
  );

  // START-UP
  // The first pair waits until the lookahead has probed its lead and every
  // fill that this caused has been written, so the stream does not stall on
  // a fill at the start of a frame.
  always_ff @(posedge clk) begin
    if (rst || start || state != RUN) begin
      primed <= 1'b0;
    end else if (lead_done && cache_idle) begin
      primed <= 1'b1;
    end
  end

  // LOOKAHEAD
  // The lookahead works only inside the running frame. It stops with the last
  // pair, so that it reads no mesh word and probes no tile once the frame has
  // ended or before the next one starts.
  always_ff @(posedge clk) begin
    if (rst || state != RUN || (step_enable && emit && pair_end && last_line)) begin
      lookahead_run <= 1'b0;
    end else if (start) begin
      lookahead_run <= 1'b1;
    end
  end

  // PAIRS
  assign emit = lines_valid && (state == RUN) && primed;
  assign x_next = x + 12'd2;
  assign pair_end = (x_next == stripe_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      x <= '0;
      first_pending <= 1'b0;
      line_pending <= 1'b0;
      pair_valid <= 1'b0;
    end else if (start) begin
      x <= '0;
      first_pending <= 1'b1;
      line_pending <= 1'b1;
      pair_valid <= 1'b0;
    end else if (step_enable) begin
      pair_valid <= emit;
      if (emit) begin
        first_pending <= 1'b0;
        line_pending <= pair_end;
        if (!pair_end) begin
          x <= x_next;
        end else if (last_row) begin
          x <= stripe_end;
        end else begin
          x <= stripe_x;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_enable && emit) begin
      pair_x <= x;
      pair_y <= y;
      line_first <= line_pending;
      line_last <= pair_end;
      frame_first <= first_pending;
      frame_last <= pair_end && last_line;
    end
  end

endmodule
