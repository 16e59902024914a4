// Output register with the final shift and clamp to 10 bits.
module slice_output #(
  parameter int TOTAL_BITS = 26
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  word_valid,
  input  logic                  word_sof,
  input  logic                  word_eol,
  input  logic [TOTAL_BITS-1:0] total,

  output logic                  out_valid,
  output logic [9:0]            out_data,
  output logic                  out_sof,
  output logic                  out_eol
);

  logic [TOTAL_BITS-11:0] level;   // (acc + 512) >> 10
  logic [9:0]             clamped;

  assign level = total[TOTAL_BITS-1:10];

  always_comb begin
    if (level[TOTAL_BITS-11]) begin
      clamped = 10'd0;
    end else if (level[TOTAL_BITS-12:10] != '0) begin
      clamped = 10'd1023;
    end else begin
      clamped = level[9:0];
    end
  end

  // The data output is held at zero between words, so it never carries an unknown value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sof   <= 1'b0;
      out_eol   <= 1'b0;
      out_data  <= 10'd0;
    end else begin
      out_valid <= word_valid;
      out_sof   <= word_valid && word_sof;
      out_eol   <= word_valid && word_eol;
      out_data  <= word_valid ? clamped : 10'd0;
    end
  end

endmodule
