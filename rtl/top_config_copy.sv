// Pixel-domain copy of the configuration registers, taken while the scaler arms.
module top_config_copy (
  input  logic             clk_pix,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             copy_load,
  input  logic             arming,

  input  logic [11:0]      apb_src_width,
  input  logic [11:0]      apb_src_height,
  input  logic [12:0]      apb_out_height,
  input  logic [15:0]      apb_hstep,
  input  logic [16:0]      apb_vstep,
  input  logic [27:0]      apb_vstart,
  input  logic [7:0][11:0] apb_slice_first,
  input  logic [7:0][8:0]  apb_slice_width,
  input  logic [7:0][25:0] apb_slice_hstart,

  output logic [11:0]      src_width,
  output logic [12:0]      out_height,
  output logic [15:0]      hstep,
  output logic [16:0]      vstep,
  output logic [27:0]      vstart,
  output logic [7:0][11:0] slice_first,
  output logic [7:0][8:0]  slice_width,
  output logic [7:0][25:0] slice_hstart,

  output logic [11:0]      width_last,    // SRC_SIZE.width - 1
  output logic [11:0]      height_last,   // SRC_SIZE.height - 1
  output logic [7:0][12:0] slice_last     // last source column stored by each slice
);

  logic        clk_copy;
  logic        clk_derived;
  logic [11:0] src_height;

  // COPY
  clock_gate u_copy_gate (
    .clk         (clk_pix),
    .enable      (copy_load || !reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_copy)
  );

  always_ff @(posedge clk_copy) begin
    if (!reset_n) begin
      src_width    <= '0;
      src_height   <= '0;
      out_height   <= '0;
      hstep        <= '0;
      vstep        <= '0;
      vstart       <= '0;
      slice_first  <= '0;
      slice_width  <= '0;
      slice_hstart <= '0;
    end else begin
      src_width    <= apb_src_width;
      src_height   <= apb_src_height;
      out_height   <= apb_out_height;
      hstep        <= apb_hstep;
      vstep        <= apb_vstep;
      vstart       <= apb_vstart;
      slice_first  <= apb_slice_first;
      slice_width  <= apb_slice_width;
      slice_hstart <= apb_slice_hstart;
    end
  end

  // DERIVED LIMITS
  // These load in every arming cycle, after the copy has settled, so the scatter and source counters
  // compare against registers.
  clock_gate u_derived_gate (
    .clk         (clk_pix),
    .enable      (arming || !reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_derived)
  );

  always_ff @(posedge clk_derived) begin
    if (!reset_n) begin
      width_last  <= '0;
      height_last <= '0;
      slice_last  <= '0;
    end else begin
      width_last  <= src_width - 12'd1;
      height_last <= src_height - 12'd1;
      for (int k = 0; k < 8; k++) begin
        slice_last[k] <= 13'(slice_first[k]) + 13'(slice_width[k]) - 13'd1;
      end
    end
  end

endmodule
