// Spine pipeline that carries source pixels east and drives each slice's fill port.
module top_scatter (
  input  logic             clk_pix,
  input  logic             reset_n,

  input  logic             pixel_valid,
  input  logic [29:0]      pixel_data,
  input  logic [11:0]      pixel_column,
  input  logic             pixel_final,

  input  logic [7:0][11:0] slice_first,
  input  logic [7:0][12:0] slice_last,

  output logic [7:0]       fill_valid,
  output logic [7:0][8:0]  fill_column,
  output logic [7:0][29:0] fill_data,
  output logic [7:0]       fill_last
);

  logic [3:0]       spine_valid;
  logic [3:0][29:0] spine_data;
  logic [3:0][11:0] spine_column;
  logic [3:0]       spine_final;
  logic [7:0]       in_range;
  logic [7:0]       at_last;

  // SPINE
  // Stage n stands at slice column n, between slice 2n (north) and slice 2n+1 (south).
  always_ff @(posedge clk_pix) begin
    if (!reset_n) begin
      spine_valid <= '0;
    end else begin
      spine_valid <= {spine_valid[2:0], pixel_valid};
    end
  end

  always_ff @(posedge clk_pix) begin
    spine_data   <= {spine_data[2:0], pixel_data};
    spine_column <= {spine_column[2:0], pixel_column};
    spine_final  <= {spine_final[2:0], pixel_final};
  end

  // RANGE COMPARE
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      in_range[k] = spine_valid[k/2]
                    && spine_column[k/2] >= slice_first[k]
                    && {1'b0, spine_column[k/2]} <= slice_last[k];
      at_last[k]  = spine_final[k/2] || {1'b0, spine_column[k/2]} == slice_last[k];
    end
  end

  // FILL PORTS
  always_ff @(posedge clk_pix) begin
    if (!reset_n) begin
      fill_valid <= '0;
      fill_last  <= '0;
    end else begin
      fill_valid <= in_range;
      fill_last  <= in_range & at_last;
    end
  end

  always_ff @(posedge clk_pix) begin
    for (int k = 0; k < 8; k++) begin
      fill_column[k] <= 9'(spine_column[k/2] - slice_first[k]);
      fill_data[k]   <= spine_data[k/2];
    end
  end

endmodule
