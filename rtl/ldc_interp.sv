// Barycentric interpolation of the vertex values of one pixel.
module ldc_interp import ldc_pkg::*; #(
  parameter int VALUE_BITS  = 62,    // 32: dx and dy only, 62: also the three gains
  parameter int SIDE_BITS   = 1,
  parameter int WEIGHT_KEEP = 16,    // upper weight bits used, 16 for the exact result
  parameter int FIELDS      = (VALUE_BITS > 32) ? 5 : 2,
  parameter int DELTA_BITS  = VALUE_BITS + FIELDS
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   start,
  input  logic                   hold,

  input  logic                   in_valid,
  input  logic [WEIGHT_BITS-1:0] in_weight0,
  input  logic [WEIGHT_BITS-1:0] in_weight1,
  input  logic [VALUE_BITS-1:0]  in_base,       // vertex 2
  input  logic [DELTA_BITS-1:0]  in_delta0,     // vertex 0 minus vertex 2, one bit wider a field
  input  logic [DELTA_BITS-1:0]  in_delta1,     // vertex 1 minus vertex 2
  input  logic [SIDE_BITS-1:0]   in_side,

  output logic                   out_valid,
  output logic [VALUE_BITS-1:0]  out_value,
  output logic [SIDE_BITS-1:0]   out_side
);

  // dx and dy are signed 16-bit values, the gains unsigned 10-bit values
  function automatic int field_offset(input int field);
    return (field < 2) ? DISP_BITS * field : 2 * DISP_BITS + GAIN_BITS * (field - 2);
  endfunction

  function automatic int field_width(input int field);
    return (field < 2) ? DISP_BITS : GAIN_BITS;
  endfunction

  localparam logic [WEIGHT_BITS-1:0] WEIGHT_MASK = ~((WEIGHT_BITS'(1) << (WEIGHT_BITS - WEIGHT_KEEP)) - 1'b1);

  // CONTROL
  logic                   product_valid;
  logic                   sum_valid;
  logic [SIDE_BITS-1:0]   product_side;
  logic [SIDE_BITS-1:0]   sum_side;
  logic [WEIGHT_BITS-1:0] weight0;
  logic [WEIGHT_BITS-1:0] weight1;

  assign weight0 = in_weight0 & WEIGHT_MASK;
  assign weight1 = in_weight1 & WEIGHT_MASK;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (!hold) begin
      product_valid <= in_valid;
      sum_valid <= product_valid;
      out_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      product_side <= in_side;
      sum_side <= product_side;
      out_side <= sum_side;
    end
  end

  // VALUES
  // Each value is v2 * 32768 + w0 * (v0 - v2) + w1 * (v1 - v2) + 16384,
  // shifted right by 15, in three stages. The first forms the products of
  // each four-bit slice of a weight, the second adds the slices of each
  // weight, and the third adds the two products, the base and the rounding.
  // A whole 16 x 17 product and its carry chain do not fit one cycle at the
  // slow corner, and neither does an eight-bit slice with the wire from the
  // walker.
  localparam int SLICE = 4;
  localparam int SLICES = WEIGHT_BITS / SLICE;

  for (genvar field = 0; field < FIELDS; field++) begin : g_field
    localparam int OFFSET = field_offset(field);
    localparam int WIDTH = field_width(field);
    localparam int DELTA_OFFSET = OFFSET + field;

    logic signed [WIDTH:0]               delta0;
    logic signed [WIDTH:0]               delta1;
    logic signed [WIDTH:0]               base;
    logic [SLICES-1:0][WIDTH+4:0]        slice0;
    logic [SLICES-1:0][WIDTH+4:0]        slice1;
    logic signed [WIDTH:0]               product_base;
    logic signed [WIDTH+17:0]            product0;
    logic signed [WIDTH+17:0]            product1;
    logic signed [WIDTH+17:0]            sum0;
    logic signed [WIDTH+17:0]            sum1;
    logic signed [WIDTH:0]               sum_base;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [WIDTH+17:0]            total;     // the kept bits are [WIDTH+14:15]
    /* verilator lint_on UNUSEDSIGNAL */

    assign delta0 = $signed(in_delta0[DELTA_OFFSET +: WIDTH+1]);
    assign delta1 = $signed(in_delta1[DELTA_OFFSET +: WIDTH+1]);
    assign base = $signed({(field < 2) && in_base[OFFSET+WIDTH-1], in_base[OFFSET +: WIDTH]});

    always_comb begin
      product0 = '0;
      product1 = '0;
      for (int index = 0; index < SLICES; index++) begin
        product0 = product0 + ((WIDTH+18)'($signed(slice0[index])) <<< (SLICE * index));
        product1 = product1 + ((WIDTH+18)'($signed(slice1[index])) <<< (SLICE * index));
      end
    end

    assign total = sum0 + sum1 + ((WIDTH+18)'(sum_base) <<< 15) + (WIDTH+18)'(16384);

    always_ff @(posedge clk) begin
      if (!hold) begin
        for (int index = 0; index < SLICES; index++) begin
          slice0[index] <= (WIDTH+5)'($signed({1'b0, weight0[SLICE*index +: SLICE]}) * delta0);
          slice1[index] <= (WIDTH+5)'($signed({1'b0, weight1[SLICE*index +: SLICE]}) * delta1);
        end
        product_base <= base;
        sum0 <= product0;
        sum1 <= product1;
        sum_base <= product_base;
        out_value[OFFSET +: WIDTH] <= total[WIDTH+14:15];
      end
    end
  end

endmodule
