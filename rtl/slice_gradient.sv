// Luma gradients in four directions, the interpolation direction and its strength.
module slice_gradient #(
  parameter int VTAPS = 3
) (
  input  logic                       clk,
  input  logic [VTAPS-1:0][3:0][9:0] luma,

  output logic [1:0]                 direction,   // two cycles after luma, not registered
  output logic [3:0]                 strength     // five cycles after luma
);

  localparam int CENTER = (VTAPS - 1) / 2;

  function automatic int gradient_row(input int a);
    int row;
    row = CENTER - 1 + a;
    if (row < 0) begin
      row = 0;
    end else if (row > VTAPS - 1) begin
      row = VTAPS - 1;
    end
    return row;
  endfunction

  function automatic logic [9:0] distance(input logic [9:0] u, input logic [9:0] w);
    if (u > w) begin
      return u - w;
    end
    return w - u;
  endfunction

  // GRADIENT ROWS
  logic [3:0][3:0][9:0] y;

  for (genvar a = 0; a < 4; a++) begin : g_row
    assign y[a] = luma[gradient_row(a)];
  end

  // DISTANCES
  logic [5:0][9:0] horizontal_q;
  logic [5:0][9:0] vertical_q;  // 2 and 5 stay zero where rows 2 and 3 are one tap row
  logic [4:0][9:0] falling_q;   // entry 0 counts twice
  logic [4:0][9:0] rising_q;    // entry 0 counts twice

  always_ff @(posedge clk) begin
    horizontal_q[0] <= distance(y[1][0], y[1][1]);
    horizontal_q[1] <= distance(y[1][1], y[1][2]);
    horizontal_q[2] <= distance(y[1][2], y[1][3]);
    horizontal_q[3] <= distance(y[2][0], y[2][1]);
    horizontal_q[4] <= distance(y[2][1], y[2][2]);
    horizontal_q[5] <= distance(y[2][2], y[2][3]);

    vertical_q[0] <= distance(y[0][1], y[1][1]);
    vertical_q[1] <= distance(y[1][1], y[2][1]);
    vertical_q[3] <= distance(y[0][2], y[1][2]);
    vertical_q[4] <= distance(y[1][2], y[2][2]);

    falling_q[0] <= distance(y[1][1], y[2][2]);
    falling_q[1] <= distance(y[0][1], y[1][2]);
    falling_q[2] <= distance(y[1][2], y[2][3]);
    falling_q[3] <= distance(y[1][0], y[2][1]);
    falling_q[4] <= distance(y[2][1], y[3][2]);

    rising_q[0] <= distance(y[1][2], y[2][1]);
    rising_q[1] <= distance(y[0][2], y[1][1]);
    rising_q[2] <= distance(y[1][1], y[2][0]);
    rising_q[3] <= distance(y[1][3], y[2][2]);
    rising_q[4] <= distance(y[2][2], y[3][1]);
  end

  // Rows 2 and 3 are the same tap row at three taps, and their distances are zero.
  if (gradient_row(3) == gradient_row(2)) begin : g_lower_same
    assign vertical_q[2] = '0;
    assign vertical_q[5] = '0;
  end else begin : g_lower_apart
    always_ff @(posedge clk) begin
      vertical_q[2] <= distance(y[2][1], y[3][1]);
      vertical_q[5] <= distance(y[2][2], y[3][2]);
    end
  end

  // SUMS
  logic [3:0][12:0] sum_q;  // gh, gv, gd, ga

  always_ff @(posedge clk) begin
    sum_q[0] <= 13'(horizontal_q[0]) + 13'(horizontal_q[1]) + 13'(horizontal_q[2])
              + 13'(horizontal_q[3]) + 13'(horizontal_q[4]) + 13'(horizontal_q[5]);
    sum_q[1] <= 13'(vertical_q[0]) + 13'(vertical_q[1]) + 13'(vertical_q[2])
              + 13'(vertical_q[3]) + 13'(vertical_q[4]) + 13'(vertical_q[5]);
    sum_q[2] <= {2'd0, falling_q[0], 1'b0} + 13'(falling_q[1]) + 13'(falling_q[2])
              + 13'(falling_q[3]) + 13'(falling_q[4]);
    sum_q[3] <= {2'd0, rising_q[0], 1'b0} + 13'(rising_q[1]) + 13'(rising_q[2])
              + 13'(rising_q[3]) + 13'(rising_q[4]);
  end

  // DIRECTION
  // The smallest sum wins, the first in the order gh, gv, gd, ga on a tie.
  // The largest is taken the same way, with the last winning a tie.
  logic        le_01;
  logic        le_02;
  logic        le_03;
  logic        le_12;
  logic        le_13;
  logic        le_23;
  logic [3:0]  smallest;
  logic [3:0]  largest;
  logic [12:0] minimum;
  logic [12:0] maximum;

  assign le_01 = sum_q[0] <= sum_q[1];
  assign le_02 = sum_q[0] <= sum_q[2];
  assign le_03 = sum_q[0] <= sum_q[3];
  assign le_12 = sum_q[1] <= sum_q[2];
  assign le_13 = sum_q[1] <= sum_q[3];
  assign le_23 = sum_q[2] <= sum_q[3];

  assign smallest[0] = le_01 && le_02 && le_03;
  assign smallest[1] = !le_01 && le_12 && le_13;
  assign smallest[2] = !le_02 && !le_12 && le_23;
  assign smallest[3] = !le_03 && !le_13 && !le_23;

  assign largest[0] = !le_01 && !le_02 && !le_03;
  assign largest[1] = le_01 && !le_12 && !le_13;
  assign largest[2] = le_02 && le_12 && !le_23;
  assign largest[3] = le_03 && le_13 && le_23;

  assign direction = {smallest[2] || smallest[3], smallest[1] || smallest[3]};

  assign minimum = ({13{smallest[0]}} & sum_q[0]) | ({13{smallest[1]}} & sum_q[1])
                 | ({13{smallest[2]}} & sum_q[2]) | ({13{smallest[3]}} & sum_q[3]);
  assign maximum = ({13{largest[0]}} & sum_q[0]) | ({13{largest[1]}} & sum_q[1])
                 | ({13{largest[2]}} & sum_q[2]) | ({13{largest[3]}} & sum_q[3]);

  // STRENGTH
  logic [12:0] minimum_q;
  logic [12:0] maximum_q;
  logic [12:0] spread;
  logic [3:0]  strength_q;

  assign spread = maximum_q - minimum_q;

  always_ff @(posedge clk) begin
    minimum_q <= minimum;
    maximum_q <= maximum;

    if (spread[12:8] != 5'd0) begin
      strength_q <= 4'd15;
    end else begin
      strength_q <= spread[7:4];
    end

    strength <= strength_q;
  end

endmodule
