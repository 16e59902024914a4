// Shift register that keeps word information in step with the data path.
module slice_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit CLEAR = 1'b0  // synchronous clear, for valid bits
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [DEPTH-1:0][WIDTH-1:0] stage_q;
  logic [DEPTH-1:0][WIDTH-1:0] stage_next;

  always_comb begin
    stage_next[0] = data_in;
    for (int k = 1; k < DEPTH; k++) begin
      stage_next[k] = stage_q[k-1];
    end
  end

  if (CLEAR) begin : g_clear
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_q <= '0;
      end else begin
        stage_q <= stage_next;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      stage_q <= stage_next;
    end
  end

  assign data_out = stage_q[DEPTH-1];

endmodule
