// Lookahead: samples lines ahead of the raster and probes their tiles.
module ldc_lookahead (
  input  logic                clk,
  input  logic                rst,
  input  logic                start,
  input  logic                run,               // the raster of the frame has pairs to come
  output logic                stopped,           // no probe offered and no mesh read issued

  // frame
  input  logic [11:0]         out_width,
  input  logic [11:0]         out_height,
  input  logic [11:0]         stripe_width,
  input  logic [2:0]          pitch_x_log2,
  input  logic [2:0]          pitch_y_log2,
  input  logic [9:0]          mesh_columns,
  input  logic [11:0]         src_x_max,
  input  logic [11:0]         src_y_max,
  input  logic [15:0]         main_line_index,   // line of the raster

  // mesh reads
  output logic [1:0]          read_valid,
  output logic [1:0][8:0]     read_word,
  input  logic [1:0]          read_grant,
  input  logic [1:0]          return_valid,
  input  logic [1:0]          return_macro,
  input  logic [1:0][123:0]   return_vertices,

  // probes
  output logic                probe_valid,
  output logic [7:0]          probe_tile_x,
  output logic [8:0]          probe_tile_y,
  output logic [5:0]          probe_line,        // line index of the probe's sample, low bits
  input  logic                probe_ready,
  output logic                lead_done          // the lines ahead of the first raster line are probed
);

  // Samples are 8 pixels apart on every eighth line, and each probe covers the
  // sample's footprint widened by that spacing.
  localparam int SPACING = 8;
  localparam int AHEAD = 16;

  logic hold;

  // SAMPLES
  logic        lines_valid;
  logic [11:0] stripe_x;
  logic [11:0] stripe_end;
  logic [11:0] lines_y;
  logic        last_row;
  logic [15:0] line_index;
  logic        ahead_ok;
  logic [11:0] x;
  logic [11:0] x_last;
  logic [12:0] x_spaced;             // x + 8 can pass 4095
  logic        sample_last;
  logic        line_pending;
  logic        emit;
  logic        step;
  logic        sample_valid;
  logic [11:0] sample_x;
  logic [11:0] sample_y;
  logic        sample_line_first;
  logic        sample_line_last;
  logic [5:0]  sample_line;
  logic        walker_ready;
  logic [15:0] distance;

  /* verilator lint_off PINCONNECTEMPTY */
  ldc_line_step #(
    .ROW_STEP     (SPACING)
  ) u_lines (
    .clk          (clk),
    .rst          (rst),
    .start        (start),
    .advance      (step && emit && sample_last),
    .out_width    (out_width),
    .out_height   (out_height),
    .stripe_width (stripe_width),
    .valid        (lines_valid),
    .stripe_x     (stripe_x),
    .stripe_end   (stripe_end),
    .y            (lines_y),
    .last_row     (last_row),
    .last_line    (),
    .line_index   (line_index)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign distance = line_index - main_line_index;
  assign x_last = stripe_end - 12'd1;
  assign x_spaced = {1'b0, x} + 13'(SPACING);
  assign sample_last = (x == x_last);
  assign emit = lines_valid && ahead_ok;
  assign step = !hold && walker_ready;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      ahead_ok <= 1'b0;
    end else begin
      ahead_ok <= run && ($signed(distance) < 16'(AHEAD));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      x <= '0;
      line_pending <= 1'b1;
      sample_valid <= 1'b0;
    end else if (step) begin
      sample_valid <= emit;
      if (emit) begin
        line_pending <= sample_last;
        if (!sample_last) begin
          x <= (x_spaced >= {1'b0, x_last}) ? x_last : x_spaced[11:0];
        end else if (last_row) begin
          x <= stripe_end;
        end else begin
          x <= stripe_x;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && emit) begin
      sample_x <= x;
      sample_y <= lines_y;
      sample_line_first <= line_pending;
      sample_line_last <= sample_last;
      sample_line <= line_index[5:0];
    end
  end

  // WALKER
  logic             walk_valid;
  logic [11:0]      walk_x;
  logic [11:0]      walk_y;
  logic [15:0]      walk_weight0;
  logic [15:0]      walk_weight1;
  logic [31:0]      walk_base;
  logic [33:0]      walk_delta0;
  logic [33:0]      walk_delta1;
  logic             walk_line_last;
  logic [5:0]       walk_line;
  logic [1:0][63:0] displacements;

  // Only dx and dy of each vertex are kept.
  for (genvar local_macro = 0; local_macro < 2; local_macro++) begin : g_vertices
    /* verilator lint_off UNUSEDSIGNAL */
    logic [123:0] vertices;
    /* verilator lint_on UNUSEDSIGNAL */

    assign vertices = return_vertices[local_macro];
    assign displacements[local_macro] = {vertices[93:62], vertices[31:0]};
  end

  ldc_walker #(
    .VERTEX_BITS  (32),
    .SIDE_BITS    (7),
    .FIRST_OFFSET (0),
    .LAST_OFFSET  (1),
    .ROW_STEP     (SPACING),
    .WINDOW_DEPTH (3)
  ) u_walker (
    .clk             (clk),
    .rst             (rst),
    .start           (start),
    .stop            (!run),
    .out_width       (out_width),
    .out_height      (out_height),
    .stripe_width    (stripe_width),
    .pitch_x_log2    (pitch_x_log2),
    .pitch_y_log2    (pitch_y_log2),
    .mesh_columns    (mesh_columns),
    .in_valid        (sample_valid),
    .in_x            (sample_x),
    .in_y            (sample_y),
    .in_line_first   (sample_line_first),
    .in_line_last    (sample_line_last),
    .in_side         ({sample_line, sample_line_last}),
    .hold            (hold),
    .partner_ready   (1'b1),
    .ready           (walker_ready),
    .out_valid       (walk_valid),
    .out_x           (walk_x),
    .out_y           (walk_y),
    .out_weight0     (walk_weight0),
    .out_weight1     (walk_weight1),
    .out_base        (walk_base),
    .out_delta0      (walk_delta0),
    .out_delta1      (walk_delta1),
    .out_side        ({walk_line, walk_line_last}),
    .read_valid      (read_valid),
    .read_word       (read_word),
    .read_grant      (read_grant),
    .return_valid    (return_valid),
    .return_macro    (return_macro),
    .return_vertices (displacements)
  );

  // DISPLACEMENT
  // The probes need the source point only to a fraction of their eight-pixel
  // margin, so the weights are cut to their upper eight bits, which halves the
  // multipliers. The error stays below 1/64 of the largest vertex difference.
  logic        shift_valid;
  logic [31:0] shift_value;
  logic [11:0] shift_x;
  logic [11:0] shift_y;
  logic        shift_line_last;
  logic [5:0]  shift_line;

  ldc_interp #(
    .VALUE_BITS  (32),
    .SIDE_BITS   (31),
    .WEIGHT_KEEP (8)
  ) u_interp (
    .clk        (clk),
    .rst        (rst),
    .start      (start),
    .hold       (hold),
    .in_valid   (walk_valid),
    .in_weight0 (walk_weight0),
    .in_weight1 (walk_weight1),
    .in_base    (walk_base),
    .in_delta0  (walk_delta0),
    .in_delta1  (walk_delta1),
    .in_side    ({walk_x, walk_y, walk_line, walk_line_last}),
    .out_valid  (shift_valid),
    .out_value  (shift_value),
    .out_side   ({shift_x, shift_y, shift_line, shift_line_last})
  );

  // FOOTPRINT
  // The footprint is widened by the sample spacing: by eight pixels on both
  // sides in x, and down to the next sampled line in y.
  logic               point_valid;
  logic               point_line_last;
  logic [5:0]         point_line;
  logic signed [13:0] point_left;
  logic signed [13:0] point_right;
  logic signed [13:0] point_top;
  logic               range_valid;
  logic               range_line_last;
  logic [5:0]         range_line;
  logic [7:0]         range_x_low;
  logic [7:0]         range_x_high;
  logic [8:0]         range_y_low;
  logic [8:0]         range_y_high;

  function automatic logic [11:0] clip(input logic signed [13:0] pixel, input logic [11:0] limit);
    logic [11:0] result;
    if (pixel < 0) begin
      result = 12'd0;
    end else if (pixel[12:0] > {1'b0, limit}) begin
      result = limit;
    end else begin
      result = pixel[11:0];
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (rst || start) begin
      point_valid <= 1'b0;
      range_valid <= 1'b0;
    end else if (!hold) begin
      point_valid <= shift_valid;
      range_valid <= point_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      point_left <= 14'(($signed({2'b00, shift_x, 4'd0}) + 18'(signed'(shift_value[15:0])) - 18'sd128) >>> 4);
      point_right <= 14'(($signed({2'b00, shift_x, 4'd0}) + 18'(signed'(shift_value[15:0])) + 18'sd144) >>> 4);
      point_top <= 14'(($signed({2'b00, shift_y, 4'd0}) + 18'(signed'(shift_value[31:16]))) >>> 4);
      point_line_last <= shift_line_last;
      point_line <= shift_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      range_x_low <= 8'(clip(point_left, src_x_max) >> 4);
      range_x_high <= 8'(clip(point_right, src_x_max) >> 4);
      range_y_low <= 9'(clip(point_top, src_y_max) >> 3);
      range_y_high <= 9'(clip(point_top + 14'(SPACING + 1), src_y_max) >> 3);
      range_line_last <= point_line_last;
      range_line <= point_line;
    end
  end

  // PROBES
  // A sample's tiles are held as a mask over up to three columns and three rows.
  // Tiles inside the previous sample's rectangle of the same line are skipped,
  // because they were probed a few cycles earlier. Once the raster has sent its
  // last pair the probes still to come are dropped, since no pair needs them.
  logic [8:0] pending;
  logic [8:0] candidates;
  logic [8:0] first_pending;
  logic [7:0] base_x;
  logic [8:0] base_y;
  logic [5:0] base_line;
  logic       previous_valid;
  logic [7:0] previous_x_low;
  logic [7:0] previous_x_high;
  logic [8:0] previous_y_low;
  logic [8:0] previous_y_high;

  assign hold = (pending != 9'd0);

  for (genvar row = 0; row < 3; row++) begin : g_row
    for (genvar column = 0; column < 3; column++) begin : g_column
      logic [8:0] tile_x;
      logic [9:0] tile_y;
      logic       in_range;
      logic       seen;

      assign tile_x = {1'b0, range_x_low} + 9'(column);
      assign tile_y = {1'b0, range_y_low} + 10'(row);
      assign in_range = (tile_x <= {1'b0, range_x_high}) && (tile_y <= {1'b0, range_y_high});
      assign seen = previous_valid
                    && (tile_x >= {1'b0, previous_x_low}) && (tile_x <= {1'b0, previous_x_high})
                    && (tile_y >= {1'b0, previous_y_low}) && (tile_y <= {1'b0, previous_y_high});
      assign candidates[3*row+column] = in_range && !seen;
    end
  end

  assign first_pending = pending & (~pending + 9'd1);

  always_ff @(posedge clk) begin
    if (rst || start || !run) begin
      pending <= '0;
      previous_valid <= 1'b0;
      probe_valid <= 1'b0;
    end else begin
      if (!hold && range_valid) begin
        pending <= candidates;
        previous_valid <= !range_line_last;
      end else if (hold && (!probe_valid || probe_ready)) begin
        pending <= pending & ~first_pending;
      end
      if (hold && (!probe_valid || probe_ready)) begin
        probe_valid <= 1'b1;
      end else if (probe_ready) begin
        probe_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && range_valid) begin
      base_x <= range_x_low;
      base_y <= range_y_low;
      base_line <= range_line;
      previous_x_low <= range_x_low;
      previous_x_high <= range_x_high;
      previous_y_low <= range_y_low;
      previous_y_high <= range_y_high;
    end
  end

  always_ff @(posedge clk) begin
    if (hold && (!probe_valid || probe_ready)) begin
      probe_tile_x <= base_x + {6'd0, |{first_pending[8], first_pending[5], first_pending[2]},
                                      |{first_pending[7], first_pending[4], first_pending[1]}};
      probe_tile_y <= base_y + {7'd0, |first_pending[8:6], |first_pending[5:3]};
      probe_line <= base_line;
    end
  end

  // LEAD
  // Samples are counted from their emission until their tiles are taken as
  // probe candidates. The lead is done once the lookahead has stopped at its
  // distance ahead and every sample so far has been probed.
  logic [3:0] in_flight;
  logic       lead_armed;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      in_flight <= '0;
      lead_armed <= 1'b0;
      lead_done <= 1'b0;
    end else begin
      in_flight <= in_flight + 4'(step && emit) - 4'(!hold && range_valid);
      lead_armed <= 1'b1;
      if (lead_armed && !emit && in_flight == '0 && !hold && !probe_valid) begin
        lead_done <= 1'b1;
      end
    end
  end

  // STOP
  // The frame does not end before the lookahead has stopped. A read granted before
  // the stop is still in the mesh store, which holds the frame until it returns.
  always_ff @(posedge clk) begin
    if (rst) begin
      stopped <= 1'b1;
    end else begin
      stopped <= !run && !probe_valid && (read_valid == 2'b00);
    end
  end

endmodule
