// Mesh walker: triangle, barycentric weights and vertices of each pixel.
module ldc_walker import ldc_pkg::*; #(
  parameter int VERTEX_BITS  = 62,
  parameter int SIDE_BITS    = 1,
  parameter int FIRST_OFFSET = 0,      // first pixel of a line after the stripe start
  parameter int LAST_OFFSET  = 2,      // last pixel of a line before the stripe end
  parameter int ROW_STEP     = 1,      // rows from one walked line to the next
  parameter int WINDOW_DEPTH = 5,      // mesh words held for each row
  parameter int FIELDS       = (VERTEX_BITS > 32) ? 5 : 2,
  parameter int DELTA_BITS   = VERTEX_BITS + FIELDS
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          start,
  input  logic                          stop,             // read no further mesh words

  // frame
  input  logic [11:0]                   out_width,
  input  logic [11:0]                   out_height,
  input  logic [11:0]                   stripe_width,
  input  logic [2:0]                    pitch_x_log2,
  input  logic [2:0]                    pitch_y_log2,
  input  logic [9:0]                    mesh_columns,

  // pixels in
  input  logic                          in_valid,
  input  logic [11:0]                   in_x,
  input  logic [11:0]                   in_y,
  input  logic                          in_line_first,
  input  logic                          in_line_last,
  input  logic [SIDE_BITS-1:0]          in_side,
  input  logic                          hold,
  input  logic                          partner_ready,
  output logic                          ready,

  // pixels out
  output logic                          out_valid,
  output logic [11:0]                   out_x,
  output logic [11:0]                   out_y,
  output logic [15:0]                   out_weight0,
  output logic [15:0]                   out_weight1,
  output logic [VERTEX_BITS-1:0]        out_base,         // vertex 2
  output logic [DELTA_BITS-1:0]         out_delta0,       // vertex 0 minus vertex 2, one bit wider a field
  output logic [DELTA_BITS-1:0]         out_delta1,       // vertex 1 minus vertex 2
  output logic [SIDE_BITS-1:0]          out_side,

  // mesh reads, row 0 is the top row of the band
  output logic [1:0]                    read_valid,
  output logic [1:0][8:0]               read_word,
  input  logic [1:0]                    read_grant,
  input  logic [1:0]                    return_valid,
  input  logic [1:0]                    return_macro,
  input  logic [1:0][2*VERTEX_BITS-1:0] return_vertices    // by macro of the half
);

  typedef struct packed {
    logic [25:0]        x_shifted;     // x scaled to 15 fraction bits of a pitch
    logic signed [15:0] p_term;        // row offset part of P
    logic [15:0]        q_term;        // row offset part of Q
    logic               odd;           // band starts on an odd mesh row
  } terms_t;

  // P and Q of pixel (x, y), shifted left by 15 - log2(D) so that
  // the triangle column is P >> 15 at every pitch. The half-pitch offset of an
  // odd row becomes 2**14 at that scale.
  function automatic logic [25:0] x_shift(input logic [11:0] x, input logic [2:0] px);
    return 26'(x) << (4'd15 - {1'b0, px});
  endfunction

  function automatic logic [15:0] row_down(input logic [11:0] y, input logic [2:0] py);
    logic [11:0] row_offset;
    row_offset = y & ((12'd1 << py) - 12'd1);
    return 16'(row_offset) << (4'd14 - {1'b0, py});
  endfunction

  function automatic logic row_odd(input logic [11:0] y, input logic [2:0] py);
    return y[4'(py)];
  endfunction

  function automatic logic signed [15:0] row_p_term(input logic [11:0] y, input logic [2:0] py);
    return $signed((row_odd(y, py) ? 16'h4000 : 16'h0000) - row_down(y, py));
  endfunction

  function automatic terms_t position_terms(input logic [11:0] x, input logic [11:0] y,
                                            input logic [2:0] px, input logic [2:0] py);
    terms_t result;
    result.odd = row_odd(y, py);
    result.x_shifted = x_shift(x, px);
    result.p_term = row_p_term(y, py);
    result.q_term = (result.odd ? 16'h4000 : 16'h0000) + row_down(y, py);
    return result;
  endfunction

  function automatic logic [25:0] position_p(input logic [25:0] x_shifted,
                                             input logic signed [15:0] p_term);
    return x_shifted + 26'(p_term);
  endfunction

  // Word of the top row's left column; column -1 uses word 0.
  function automatic logic [8:0] top_base(input logic [10:1] column);
    return column[10] ? 9'd0 : column[9:1];
  endfunction

  // Word of the bottom row's left column, which is column + 1 in an even band.
  function automatic logic [8:0] bottom_base(input logic [9:0] column, input logic odd);
    return column[9:1] + {8'd0, !odd && column[0]};
  endfunction

  // LINE FETCH
  typedef enum logic [2:0] {
    FETCH_LINE,
    FETCH_TERMS,
    FETCH_POSITION,
    FETCH_BASE,
    FETCH_WORDS
  } fetch_t;

  fetch_t      fetch;
  logic        lines_valid;
  logic [11:0] lines_stripe_x;
  logic [11:0] lines_stripe_end;
  logic [11:0] lines_y;
  logic [11:0] line_x_first;
  logic [11:0] line_x_last;
  logic [7:0]  line_y;            // within the largest pitch, higher bits are never read
  logic [8:0]  line_row;
  logic [9:0]  row_words;
  logic [8:0]  row_top;
  logic [8:0]  row_bottom;
  logic [25:0] shifted_first;
  logic [25:0] shifted_last;
  logic signed [15:0] line_p_term;
  logic [10:0] column_first;
  logic [10:0] column_last;
  logic        line_odd;
  logic [8:0]  top_first;
  logic [8:0]  top_last;
  logic [8:0]  bottom_first;
  logic [8:0]  bottom_last;
  logic        top_far;           // the last pixel uses the word after its top base word
  logic        bottom_far;
  logic [1:0][8:0] first_word;
  logic [1:0][8:0] last_word;
  logic [1:0]  line_pad;
  logic [1:0]  line_done;
  logic        line_load;
  logic        line_queued;
  logic        queue_free;

  /* verilator lint_off PINCONNECTEMPTY */
  ldc_line_step #(
    .ROW_STEP     (ROW_STEP)
  ) u_lines (
    .clk          (clk),
    .rst          (rst),
    .start        (start),
    .advance      (fetch == FETCH_LINE),
    .out_width    (out_width),
    .out_height   (out_height),
    .stripe_width (stripe_width),
    .valid        (lines_valid),
    .stripe_x     (lines_stripe_x),
    .stripe_end   (lines_stripe_end),
    .y            (lines_y),
    .last_row     (),
    .last_line    (),
    .line_index   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign row_words = 10'((11'(mesh_columns) + 11'd1) >> 1);
  assign line_load = line_queued && (&line_done);
  assign queue_free = !line_queued || line_load;

  // The words of the next line wait in a queue of one line, and are handed to
  // both row windows together once both have issued the current line. The
  // line after it is worked out meanwhile, so short lines follow each other
  // without a gap.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      fetch <= FETCH_LINE;
      line_queued <= 1'b0;
    end else begin
      case (fetch)
        FETCH_LINE: begin
          if (lines_valid) begin
            fetch <= FETCH_TERMS;
          end
        end
        FETCH_TERMS: fetch <= FETCH_POSITION;
        FETCH_POSITION: fetch <= FETCH_BASE;
        FETCH_BASE: fetch <= FETCH_WORDS;
        default: begin
          if (queue_free) begin
            fetch <= FETCH_LINE;
          end
        end
      endcase
      if (fetch == FETCH_WORDS && queue_free) begin
        line_queued <= 1'b1;
      end else if (line_load) begin
        line_queued <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    case (fetch)
      FETCH_LINE: begin
        line_x_first <= lines_stripe_x + 12'(FIRST_OFFSET);
        line_x_last <= lines_stripe_end - 12'(LAST_OFFSET);
        line_y <= lines_y[7:0];
        line_row <= 9'(lines_y >> pitch_y_log2);
      end
      FETCH_TERMS: begin
        shifted_first <= x_shift(line_x_first, pitch_x_log2);
        shifted_last <= x_shift(line_x_last, pitch_x_log2);
        line_p_term <= row_p_term(12'(line_y), pitch_y_log2);
        line_odd <= row_odd(12'(line_y), pitch_y_log2);
        row_top <= 9'(line_row * row_words);
      end
      FETCH_POSITION: begin
        column_first <= 11'(position_p(shifted_first, line_p_term) >> 15);
        column_last <= 11'(position_p(shifted_last, line_p_term) >> 15);
        row_bottom <= row_top + row_words[8:0];
      end
      FETCH_BASE: begin
        top_first <= top_base(column_first[10:1]);
        top_last <= top_base(column_last[10:1]);
        bottom_first <= bottom_base(column_first[9:0], line_odd);
        bottom_last <= bottom_base(column_last[9:0], line_odd);
        top_far <= !column_last[10] && column_last[0];
        bottom_far <= column_last[0] ^ !line_odd;
      end
      default: begin
        if (queue_free) begin
          first_word[0] <= row_top + top_first;
          last_word[0] <= row_top + top_last + {8'd0, top_far};
          line_pad[0] <= !top_far;
          first_word[1] <= row_bottom + bottom_first;
          last_word[1] <= row_bottom + bottom_last + {8'd0, bottom_far};
          line_pad[1] <= !bottom_far;
        end
      end
    endcase
  end

  // ROW WINDOWS
  logic [1:0]                  available;
  logic [1:0][VERTEX_BITS-1:0] vertex0;
  logic [1:0][VERTEX_BITS-1:0] vertex1;
  logic [1:0][VERTEX_BITS-1:0] vertex2;
  logic [1:0]                  shift;
  logic                        pop;
  logic                        pop_line_last;

  for (genvar row = 0; row < 2; row++) begin : g_row
    logic [1:0] pop_count;

    assign pop_count = {pop_line_last, 1'b0} + {1'b0, shift[row]};

    ldc_vertex_window #(
      .VERTEX_BITS (VERTEX_BITS),
      .DEPTH       (WINDOW_DEPTH)
    ) u_window (
      .clk             (clk),
      .rst             (rst),
      .start           (start),
      .stop            (stop),
      .line_load       (line_load),
      .line_first_word (first_word[row]),
      .line_last_word  (last_word[row]),
      .line_pad        (line_pad[row]),
      .line_done       (line_done[row]),
      .read_valid      (read_valid[row]),
      .read_word       (read_word[row]),
      .read_grant      (read_grant[row]),
      .return_valid    (return_valid[row]),
      .return_vertices (return_vertices[return_macro[row]]),
      .shift           (shift[row]),
      .pop             (pop),
      .pop_count       (pop_count),
      .available       (available[row]),
      .vertex0         (vertex0[row]),
      .vertex1         (vertex1[row]),
      .vertex2         (vertex2[row])
    );
  end

  // PIXEL STAGE A: position terms
  logic                 front_enable;
  logic                 a_valid;
  logic [11:0]          a_x;
  logic [11:0]          a_y;
  logic                 a_line_first;
  logic                 a_line_last;
  logic [SIDE_BITS-1:0] a_side;
  terms_t               a_terms;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      a_valid <= 1'b0;
    end else if (front_enable) begin
      a_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (front_enable) begin
      a_x <= in_x;
      a_y <= in_y;
      a_line_first <= in_line_first;
      a_line_last <= in_line_last;
      a_side <= in_side;
      a_terms <= position_terms(in_x, in_y, pitch_x_log2, pitch_y_log2);
    end
  end

  // PIXEL STAGE B: P and Q
  logic                 b_valid;
  logic [11:0]          b_x;
  logic [11:0]          b_y;
  logic                 b_line_first;
  logic                 b_line_last;
  logic [SIDE_BITS-1:0] b_side;
  logic [25:0]          b_p;
  logic [14:0]          b_q_fraction;
  logic                 b_odd;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      b_valid <= 1'b0;
    end else if (front_enable) begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (front_enable) begin
      b_x <= a_x;
      b_y <= a_y;
      b_line_first <= a_line_first;
      b_line_last <= a_line_last;
      b_side <= a_side;
      b_p <= position_p(a_terms.x_shifted, a_terms.p_term);
      b_q_fraction <= a_terms.x_shifted[14:0] + a_terms.q_term[14:0];
      b_odd <= a_terms.odd;
    end
  end

  // PIXEL STAGE C: triangle, weights and window moves
  logic [10:0]          b_column;
  logic [14:0]          b_p_fraction;
  logic                 b_down;
  logic [8:0]           b_top_base;
  logic [8:0]           b_bottom_base;
  logic [8:0]           previous_top;
  logic [8:0]           previous_bottom;
  logic                 c_valid;
  logic [11:0]          c_x;
  logic [11:0]          c_y;
  logic                 c_line_last;
  logic [SIDE_BITS-1:0] c_side;
  logic                 c_down;
  logic                 c_column_odd;
  logic                 c_column_negative;
  logic                 c_bottom_odd;
  logic [1:0]           c_shift;
  logic [15:0]          c_weight0;
  logic [15:0]          c_weight1;

  assign b_column = b_p[25:15];
  assign b_p_fraction = b_p[14:0];
  assign b_down = (b_q_fraction >= b_p_fraction);
  assign b_top_base = top_base(b_column[10:1]);
  assign b_bottom_base = bottom_base(b_column[9:0], b_odd);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      c_valid <= 1'b0;
    end else if (front_enable) begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (front_enable && b_valid) begin
      previous_top <= b_top_base;
      previous_bottom <= b_bottom_base;
    end
  end

  always_ff @(posedge clk) begin
    if (front_enable) begin
      c_x <= b_x;
      c_y <= b_y;
      c_line_last <= b_line_last;
      c_side <= b_side;
      c_down <= b_down;
      c_column_odd <= b_column[0];
      c_column_negative <= b_column[10];
      c_bottom_odd <= b_column[0] ^ !b_odd;
      c_shift[0] <= !b_line_first && (b_top_base != previous_top);
      c_shift[1] <= !b_line_first && (b_bottom_base != previous_bottom);
      c_weight0 <= 16'h8000 - {1'b0, b_down ? b_q_fraction : b_p_fraction};
      c_weight1 <= {1'b0, b_down ? b_p_fraction : b_q_fraction};
    end
  end

  // PIXEL STAGE D: vertices from the row windows
  logic [VERTEX_BITS-1:0] top_left;
  logic [VERTEX_BITS-1:0] top_right;
  logic [VERTEX_BITS-1:0] bottom_left;
  logic [VERTEX_BITS-1:0] bottom_right;
  logic                   advance;

  assign shift = c_shift;
  assign ready = !c_valid || (&available);
  assign front_enable = !hold && ready && partner_ready;
  assign advance = c_valid && front_enable;
  assign pop = advance;
  assign pop_line_last = c_line_last;

  // Column i = -1 occurs only in an upward triangle of an even band, which
  // uses column 0 at the window start.
  assign top_left = c_column_odd ? vertex1[0] : vertex0[0];
  assign top_right = c_column_negative ? vertex0[0] : (c_column_odd ? vertex2[0] : vertex1[0]);
  assign bottom_left = c_bottom_odd ? vertex1[1] : vertex0[1];
  assign bottom_right = c_bottom_odd ? vertex2[1] : vertex1[1];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      out_valid <= 1'b0;
    end else if (!hold) begin
      out_valid <= advance;
    end
  end

  // Differences to vertex 2, signed and one bit wider than each field (dx and
  // dy are signed 16-bit values, the gains unsigned 10-bit values).
  logic [VERTEX_BITS-1:0] vertex_first;
  logic [VERTEX_BITS-1:0] vertex_second;
  logic [VERTEX_BITS-1:0] vertex_base;

  assign vertex_first = c_down ? top_left : bottom_left;
  assign vertex_second = c_down ? top_right : bottom_right;
  assign vertex_base = c_down ? bottom_left : top_right;

  // The output registers load whenever the pipeline moves, not only with a
  // pixel, which keeps the combinational advance off their enables.
  always_ff @(posedge clk) begin
    if (!hold) begin
      out_x <= c_x;
      out_y <= c_y;
      out_side <= c_side;
      out_weight0 <= c_weight0;
      out_weight1 <= c_weight1;
      out_base <= vertex_base;
    end
  end

  for (genvar field = 0; field < FIELDS; field++) begin : g_field
    localparam int WIDTH = (field < 2) ? DISP_BITS : GAIN_BITS;
    localparam int OFFSET = (field < 2) ? DISP_BITS * field : 2 * DISP_BITS + GAIN_BITS * (field - 2);
    localparam bit SIGNED = (field < 2);

    logic signed [WIDTH:0] first;
    logic signed [WIDTH:0] second;
    logic signed [WIDTH:0] base;

    assign first = $signed({SIGNED && vertex_first[OFFSET+WIDTH-1], vertex_first[OFFSET +: WIDTH]});
    assign second = $signed({SIGNED && vertex_second[OFFSET+WIDTH-1], vertex_second[OFFSET +: WIDTH]});
    assign base = $signed({SIGNED && vertex_base[OFFSET+WIDTH-1], vertex_base[OFFSET +: WIDTH]});

    always_ff @(posedge clk) begin
      if (!hold) begin
        out_delta0[OFFSET+field +: WIDTH+1] <= first - base;
        out_delta1[OFFSET+field +: WIDTH+1] <= second - base;
      end
    end
  end

endmodule
