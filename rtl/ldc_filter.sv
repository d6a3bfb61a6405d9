// Bilinear filter, gain and strength for one lane.
module ldc_filter import ldc_pkg::*; #(
  parameter int SIDE_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [9:0]           strength_r,
  input  logic [9:0]           strength_g,
  input  logic [9:0]           strength_b,

  input  logic                 in_valid,
  input  lane_pixels_t         in_lane,
  input  logic [SIDE_BITS-1:0] in_side,

  output logic                 out_valid,
  output logic [PIXEL_BITS-1:0] out_pixel,
  output logic [SIDE_BITS-1:0] out_side
);

  // The four-term bilinear sum is formed as two horizontal steps and one
  // vertical step, each as 16 * a + f * (b - a), which gives exactly the same
  // sum before the final rounding with a third of the partial products.
  logic [3:0]           valid;
  logic [SIDE_BITS-1:0] side [4];

  // 16 * a + f * (b - a)
  function automatic logic [13:0] step_across(input logic [9:0] a, input logic [9:0] b, input logic [3:0] f);
    logic signed [10:0] delta;
    logic signed [15:0] scaled;
    delta = $signed({1'b0, b}) - $signed({1'b0, a});
    scaled = $signed({1'b0, f}) * delta;
    return 14'($signed({2'b00, a, 4'd0}) + scaled);
  endfunction

  // (16 * a + f * (b - a) + 128) >> 8
  function automatic logic [9:0] step_down(input logic [13:0] a, input logic [13:0] b, input logic [3:0] f);
    logic signed [14:0] delta;
    logic signed [19:0] scaled;
    delta = $signed({1'b0, b}) - $signed({1'b0, a});
    scaled = $signed({1'b0, f}) * delta;
    return 10'(($signed({2'b00, a, 4'd0}) + scaled + 20'sd128) >>> 8);
  endfunction

  // CONTROL
  // The filter never stalls, so the data registers load on every cycle and
  // only the valid bits are reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    side[0] <= in_side;
    for (int stage = 1; stage < 4; stage++) begin
      side[stage] <= side[stage-1];
    end
  end

  assign out_valid = valid[3];
  assign out_side = side[3];

  // CHANNELS
  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    logic [9:0]  p00;
    logic [9:0]  p10;
    logic [9:0]  p01;
    logic [9:0]  p11;
    logic [9:0]  gain;
    logic [9:0]  frame_strength;
    logic [9:0]  strength;        // local copy of the frame's strength
    logic [3:0]  row_fy;
    logic [13:0] top;
    logic [13:0] bottom;
    logic [19:0] scale;
    logic [19:0] scale_next;
    logic [9:0]  blend;
    logic [19:0] product_low;     // blend times the lower ten bits of the scale
    logic [19:0] product_high;    // blend times the upper ten bits
    logic [29:0] product;
    logic [13:0] rounded;

    assign p00 = in_lane.p00[10*channel +: 10];
    assign p10 = in_lane.p10[10*channel +: 10];
    assign p01 = in_lane.p01[10*channel +: 10];
    assign p11 = in_lane.p11[10*channel +: 10];
    assign product = {product_high, 10'd0} + {10'd0, product_low};
    assign rounded = 14'((product + 30'd32768) >> 16);

    if (channel == 0) begin : g_red
      assign gain = in_lane.gain_r;
      assign frame_strength = strength_r;
    end else if (channel == 1) begin : g_green
      assign gain = in_lane.gain_g;
      assign frame_strength = strength_g;
    end else begin : g_blue
      assign gain = in_lane.gain_b;
      assign frame_strength = strength_b;
    end

    // Each channel keeps its own copy of the vertical fraction, which drives
    // the partial products of the vertical step, to limit the fanout.
    (* keep *) always_ff @(posedge clk) begin
      row_fy <= in_lane.fy;
    end

    // The strength comes from the frame parameters at the raster, across the
    // die, so it is registered here and the gain product starts at this copy.
    // The copy loads on every edge without an enable, because the parameters
    // change only at frame start, while the filter is empty, and the frame's
    // first pixel arrives many cycles later. The keep attribute stops
    // synthesis from merging the copies of the two filters.
    (* keep *) always_ff @(posedge clk) begin
      strength <= frame_strength;
    end

`ifndef SYNTHESIS
    // copy settled while the filter takes or holds a pixel
    assert property (@(posedge clk) disable iff (rst) (in_valid || valid != '0) |-> strength == frame_strength)
      else $error("strength copy differs from the frame parameters while the filter holds a pixel");
`endif

    // horizontal, gain times strength
    always_ff @(posedge clk) begin
      top <= step_across(p00, p10, in_lane.fx);
      bottom <= step_across(p01, p11, in_lane.fx);
      scale <= gain * strength;
    end

    // vertical and rounding
    always_ff @(posedge clk) begin
      blend <= step_down(top, bottom, row_fy);
      scale_next <= scale;
    end

    // gain, as two partial products
    always_ff @(posedge clk) begin
      product_low <= blend * scale_next[9:0];
      product_high <= blend * scale_next[19:10];
    end

    // sum, rounding and saturation
    always_ff @(posedge clk) begin
      out_pixel[10*channel +: 10] <= (rounded > 14'd1023) ? 10'd1023 : rounded[9:0];
    end
  end

endmodule
