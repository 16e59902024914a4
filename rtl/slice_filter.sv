// Sum of 4 x VTAPS products of sample and blended coefficient, with rounding offset.
module slice_filter #(
  parameter int VTAPS = 3,
  parameter int TOTAL_BITS = 22 + $clog2(4 * VTAPS)
) (
  input  logic                        clk,
  input  logic [VTAPS-1:0][3:0][9:0]  sample,
  input  logic [VTAPS-1:0][3:0][11:0] coefficient,

  output logic [TOTAL_BITS-1:0]       total         // signed, acc + 512, four cycles later
);

  localparam int HALF_BITS = 19 + $clog2(VTAPS);

  // PARTIAL PRODUCTS AND TAP ROW SUMS
  // The 10-bit sample is split into two 5-bit halves, so a multiplier stage is a 5 x 12 array.
  // The halves are summed apart and joined in the last stage.
  logic [VTAPS:0][HALF_BITS-1:0] low_below;    // sums of the rows below the index
  logic [VTAPS:0][HALF_BITS-1:0] high_below;

  assign low_below[0]  = '0;
  assign high_below[0] = '0;

  for (genvar r = 0; r < VTAPS; r++) begin : g_row
    logic [4:0][18:0] low_partial;
    logic [4:0][18:0] high_partial;
    logic [18:0]      low_row_q;
    logic [18:0]      high_row_q;

    assign low_partial[0]  = '0;
    assign high_partial[0] = '0;

    for (genvar i = 0; i < 4; i++) begin : g_tap
      logic signed [16:0] low_half;
      logic signed [16:0] high_half;
      logic signed [16:0] factor;
      logic signed [16:0] low_product_q;
      logic signed [16:0] high_product_q;

      assign low_half  = {12'd0, sample[r][i][4:0]};
      assign high_half = {12'd0, sample[r][i][9:5]};
      assign factor    = {{5{coefficient[r][i][11]}}, coefficient[r][i]};

      always_ff @(posedge clk) begin
        low_product_q  <= low_half * factor;
        high_product_q <= high_half * factor;
      end

      assign low_partial[i + 1]  = low_partial[i] + 19'(low_product_q);
      assign high_partial[i + 1] = high_partial[i] + 19'(high_product_q);
    end

    always_ff @(posedge clk) begin
      low_row_q  <= low_partial[4];
      high_row_q <= high_partial[4];
    end

    assign low_below[r + 1]  = low_below[r] + HALF_BITS'($signed(low_row_q));
    assign high_below[r + 1] = high_below[r] + HALF_BITS'($signed(high_row_q));
  end

  // HALF SUMS
  logic [HALF_BITS-1:0] low_total_q;
  logic [HALF_BITS-1:0] high_total_q;

  always_ff @(posedge clk) begin
    low_total_q  <= low_below[VTAPS];
    high_total_q <= high_below[VTAPS];
  end

  // TOTAL AND ROUNDING OFFSET
  always_ff @(posedge clk) begin
    total <= (TOTAL_BITS'($signed(high_total_q)) <<< 5) + TOTAL_BITS'($signed(low_total_q)) + TOTAL_BITS'(512);
  end

endmodule
