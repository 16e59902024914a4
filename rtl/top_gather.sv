// Gather of the slice subpixels into the output word at the east edge.
module top_gather (
  input  logic            clk_pix,
  input  logic            reset_n,

  input  logic [7:0][9:0] out_data,
  input  logic            out_valid,   // from slice 0, which runs in step with the others
  input  logic            out_sof,
  input  logic            out_eol,

  output logic            pix_valid,
  output logic [79:0]     pix_data,
  output logic            pix_sof,
  output logic            pix_eol
);

  // Every slice passes the same number of stages, whatever its column, so the eight subpixels of a
  // word arrive together. Stage 0 stands next to the slice and each later stage one column further
  // east, and stages left over once a row has reached the east edge stand there.
  localparam int STAGES = 4;

  logic [STAGES-1:0][7:0][9:0] data_stage;
  logic [STAGES-1:0]           valid_stage;
  logic [STAGES-1:0]           sof_stage;
  logic [STAGES-1:0]           eol_stage;

  // SPINE STAGES
  always_ff @(posedge clk_pix) begin
    data_stage <= {data_stage[STAGES-2:0], out_data};
  end

  always_ff @(posedge clk_pix) begin
    if (!reset_n) begin
      valid_stage <= '0;
      sof_stage   <= '0;
      eol_stage   <= '0;
    end else begin
      valid_stage <= {valid_stage[STAGES-2:0], out_valid};
      sof_stage   <= {sof_stage[STAGES-2:0], out_sof};
      eol_stage   <= {eol_stage[STAGES-2:0], out_eol};
    end
  end

  // OUTPUT WORD
  always_ff @(posedge clk_pix) begin
    pix_data <= data_stage[STAGES-1];
  end

  always_ff @(posedge clk_pix) begin
    if (!reset_n) begin
      pix_valid <= 1'b0;
      pix_sof   <= 1'b0;
      pix_eol   <= 1'b0;
    end else begin
      pix_valid <= valid_stage[STAGES-1];
      pix_sof   <= sof_stage[STAGES-1];
      pix_eol   <= eol_stage[STAGES-1];
    end
  end

endmodule
