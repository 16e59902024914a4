// Blend of the isotropic and directional kernels by the edge strength.
module slice_blend #(
  parameter int VTAPS = 3
) (
  input  logic                        clk,
  input  logic [VTAPS-1:0][3:0][7:0]  iso_kernel,
  input  logic [VTAPS-1:0][3:0][7:0]  dir_kernel,
  input  logic [3:0]                  strength,

  output logic [VTAPS-1:0][3:0][11:0] coefficient   // signed, four fraction bits, two cycles later
);

  // (16 - s) x a + s x e is formed as 16 x a + s x (e - a), in two stages.
  // Every blended coefficient keeps its fraction bits. They are dropped once, in the filter's
  // final rounding, because rounding here would change the kernel gain with the strength.

  for (genvar r = 0; r < VTAPS; r++) begin : g_row
    logic [3:0] strength_q;   // one copy per tap row

    always_ff @(posedge clk) begin
      strength_q <= strength;
    end

    for (genvar i = 0; i < 4; i++) begin : g_tap
      logic signed [8:0]  iso_value;
      logic signed [8:0]  dir_value;
      logic signed [8:0]  difference_q;
      logic signed [7:0]  iso_q;
      logic signed [11:0] base;
      logic signed [11:0] step;
      logic signed [11:0] gain;

      // DIFFERENCE
      assign iso_value = {iso_kernel[r][i][7], iso_kernel[r][i]};
      assign dir_value = {dir_kernel[r][i][7], dir_kernel[r][i]};

      always_ff @(posedge clk) begin
        difference_q <= dir_value - iso_value;
        iso_q        <= iso_kernel[r][i];
      end

      // WEIGHTED SUM
      assign base = {iso_q, 4'd0};
      assign step = {{3{difference_q[8]}}, difference_q};
      assign gain = {8'd0, strength_q};

      always_ff @(posedge clk) begin
        coefficient[r][i] <= base + gain * step;
      end
    end
  end

endmodule
