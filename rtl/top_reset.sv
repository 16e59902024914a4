// Reset synchronizers and registered resets for the pixel and register domains.
module top_reset (
  input  logic       clk_pix,
  input  logic       rst_pix_n,
  input  logic       clk_apb,
  input  logic       rst_apb_n,
  input  logic       test_mode,
  output logic       pixel_reset_n,   // top pixel logic
  output logic       slice_reset_n,
  output logic       apb_reset_n      // register file, also drives apb_pready
);

  logic pixel_sync_n;
  logic apb_sync_n;

  // PIXEL DOMAIN
  reset_sync u_pixel_sync (
    .clk       (clk_pix),
    .rst_in_n  (rst_pix_n),
    .test_mode (test_mode),
    .rst_out_n (pixel_sync_n)
  );

  always_ff @(posedge clk_pix) begin
    pixel_reset_n <= pixel_sync_n;
  end

  // The slices take their reset from a second stage, so they leave reset one cycle after the top.
  always_ff @(posedge clk_pix) begin
    slice_reset_n <= pixel_reset_n;
  end

  // REGISTER DOMAIN
  reset_sync u_apb_sync (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .test_mode (test_mode),
    .rst_out_n (apb_sync_n)
  );

  always_ff @(posedge clk_apb) begin
    apb_reset_n <= apb_sync_n;
  end

endmodule
