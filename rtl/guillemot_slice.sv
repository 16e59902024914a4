// Column slice of the upscaler, rendering one subpixel per cycle for 960 panel columns.
module guillemot_slice #(
  parameter int VTAPS = 3
) (
  input  logic                           clk_pix,
  input  logic                           rst_pix_n,

  input  logic                           fill_valid,
  input  logic [8:0]                     fill_column,
  input  logic [29:0]                    fill_data,
  input  logic                           fill_last,

  input  logic                           seq_start,
  input  logic                           seq_sof,
  input  logic                           seq_rotate,
  input  logic [1:0]                     seq_vphase,
  input  logic [$clog2(VTAPS)*VTAPS-1:0] seq_edge,

  input  logic [25:0]                    cfg_hstart,
  input  logic [15:0]                    cfg_hstep,
  input  logic [8:0]                     cfg_width,

  input  logic                           coef_write,
  input  logic [7:0]                     coef_address,
  input  logic [$clog2(VTAPS)-1:0]       coef_lane,
  input  logic [31:0]                    coef_data,

  output logic                           out_valid,
  output logic [9:0]                     out_data,
  output logic                           out_sof,
  output logic                           out_eol,

  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic [3:0]                     scan_in,
  output logic [3:0]                     scan_out
);

  // Edges from seq_start sampled at the port to the first out_valid. The top builds its
  // request delay from this figure.
  localparam int LATENCY = 21;

  localparam int EDGE_BITS  = $clog2(VTAPS);
  localparam int TOTAL_BITS = 22 + $clog2(4 * VTAPS);

  // PORT REGISTERS
  logic                         rst_n_q;
  logic                         fill_valid_q;
  logic [8:0]                   fill_column_q;
  logic [29:0]                  fill_data_q;
  logic                         fill_last_q;
  logic                         seq_start_q;
  logic                         seq_sof_q;
  logic                         seq_rotate_q;
  logic [1:0]                   seq_vphase_q;
  logic [EDGE_BITS*VTAPS-1:0]   seq_edge_q;
  logic [25:0]                  cfg_hstart_q;
  logic [15:0]                  cfg_hstep_q;
  logic [8:0]                   cfg_width_q;
  logic                         coef_write_q;
  logic [7:0]                   coef_address_q;
  logic [EDGE_BITS-1:0]         coef_lane_q;
  logic [31:0]                  coef_data_q;

  // The request bits are cleared by the reset pin itself, so nothing is taken at the port
  // while the logic behind it is in reset.
  always_ff @(posedge clk_pix) begin
    if (!rst_pix_n) begin
      fill_valid_q <= 1'b0;
      seq_start_q  <= 1'b0;
      seq_rotate_q <= 1'b0;
      coef_write_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
      seq_start_q  <= seq_start;
      seq_rotate_q <= seq_rotate;
      coef_write_q <= coef_write;
    end
  end

  always_ff @(posedge clk_pix) begin
    rst_n_q        <= rst_pix_n;
    fill_column_q  <= fill_column;
    fill_data_q    <= fill_data;
    fill_last_q    <= fill_last;
    seq_sof_q      <= seq_sof;
    seq_vphase_q   <= seq_vphase;
    seq_edge_q     <= seq_edge;
    cfg_hstart_q   <= cfg_hstart;
    cfg_hstep_q    <= cfg_hstep;
    cfg_width_q    <= cfg_width;
    coef_address_q <= coef_address;
    coef_lane_q    <= coef_lane;
    coef_data_q    <= coef_data;
  end

  // PHASE
  logic            word_valid;
  logic            word_sof;
  logic            word_eol;
  logic [1:0]      word_channel;
  logic [4:0]      word_phase;
  logic            read_request;
  logic [7:0]      read_address;
  logic [3:0][5:0] pick_select;

  slice_phase u_phase (
    .clk          (clk_pix),
    .rst_n        (rst_n_q),
    .start        (seq_start_q),
    .start_sof    (seq_sof_q),
    .start_vphase (seq_vphase_q),
    .hstart       (cfg_hstart_q),
    .hstep        (cfg_hstep_q),
    .width        (cfg_width_q),
    .word_valid   (word_valid),
    .word_sof     (word_sof),
    .word_eol     (word_eol),
    .word_channel (word_channel),
    .word_phase   (word_phase),
    .read_request (read_request),
    .read_address (read_address),
    .pick_select  (pick_select)
  );

  // FILL
  logic        write_request;
  logic [7:0]  write_address;
  logic [59:0] write_word;

  slice_fill u_fill (
    .clk           (clk_pix),
    .valid         (fill_valid_q),
    .column        (fill_column_q),
    .data          (fill_data_q),
    .last          (fill_last_q),
    .write_request (write_request),
    .write_address (write_address),
    .write_word    (write_word)
  );

  // LINE BANKS
  logic                    row_load;
  logic [VTAPS-1:0][59:0]  row_data;

  slice_banks #(
    .VTAPS (VTAPS)
  ) u_banks (
    .clk           (clk_pix),
    .rst_n         (rst_n_q),
    .rotate        (seq_rotate_q),
    .start         (seq_start_q),
    .start_edge    (seq_edge_q),
    .write_request (write_request),
    .write_address (write_address),
    .write_word    (write_word),
    .read_request  (read_request),
    .read_address  (read_address),
    .row_load      (row_load),
    .row_data      (row_data)
  );

  // WINDOW
  logic [3:0][5:0]            window_select;
  logic [1:0]                 window_channel;
  logic [VTAPS-1:0][3:0][9:0] sample;
  logic [VTAPS-1:0][3:0][9:0] luma;

  slice_delay #(
    .WIDTH (24),
    .DEPTH (2)
  ) u_select_delay (
    .clk      (clk_pix),
    .rst_n    (rst_n_q),
    .data_in  (pick_select),
    .data_out (window_select)
  );

  slice_delay #(
    .WIDTH (2),
    .DEPTH (4)
  ) u_channel_delay (
    .clk      (clk_pix),
    .rst_n    (rst_n_q),
    .data_in  (word_channel),
    .data_out (window_channel)
  );

  slice_window #(
    .VTAPS (VTAPS)
  ) u_window (
    .clk         (clk_pix),
    .scan_en     (scan_en),
    .row_load    (row_load),
    .row_data    (row_data),
    .pick_select (window_select),
    .channel     (window_channel),
    .sample      (sample),
    .luma        (luma)
  );

  // GRADIENTS
  logic [1:0] direction;
  logic [3:0] strength;

  slice_gradient #(
    .VTAPS (VTAPS)
  ) u_gradient (
    .clk        (clk_pix),
    .luma       (luma),
    .direction  (direction),
    .strength   (strength)
  );

  // COEFFICIENTS
  logic                       kernel_read;
  logic [4:0]                 kernel_phase;
  logic [VTAPS-1:0][3:0][7:0] iso_kernel;
  logic [VTAPS-1:0][3:0][7:0] dir_kernel;

  slice_delay #(
    .WIDTH (1),
    .DEPTH (7),
    .CLEAR (1'b1)
  ) u_read_delay (
    .clk      (clk_pix),
    .rst_n    (rst_n_q),
    .data_in  (word_valid),
    .data_out (kernel_read)
  );

  slice_delay #(
    .WIDTH (5),
    .DEPTH (7)
  ) u_phase_delay (
    .clk      (clk_pix),
    .rst_n    (rst_n_q),
    .data_in  (word_phase),
    .data_out (kernel_phase)
  );

  slice_coef #(
    .VTAPS (VTAPS)
  ) u_coef (
    .clk           (clk_pix),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .write         (coef_write_q),
    .write_address (coef_address_q),
    .write_lane    (coef_lane_q),
    .write_data    (coef_data_q),
    .read          (kernel_read),
    .direction     (direction),
    .phase         (kernel_phase),
    .iso_kernel    (iso_kernel),
    .dir_kernel    (dir_kernel)
  );

  // BLEND
  logic [VTAPS-1:0][3:0][11:0] coefficient;

  slice_blend #(
    .VTAPS (VTAPS)
  ) u_blend (
    .clk         (clk_pix),
    .iso_kernel  (iso_kernel),
    .dir_kernel  (dir_kernel),
    .strength    (strength),
    .coefficient (coefficient)
  );

  // FILTER
  logic [VTAPS-1:0][3:0][9:0] filter_sample;
  logic [TOTAL_BITS-1:0]      total;

  slice_delay #(
    .WIDTH (VTAPS * 40),
    .DEPTH (7)
  ) u_sample_delay (
    .clk      (clk_pix),
    .rst_n    (rst_n_q),
    .data_in  (sample),
    .data_out (filter_sample)
  );

  slice_filter #(
    .VTAPS      (VTAPS),
    .TOTAL_BITS (TOTAL_BITS)
  ) u_filter (
    .clk         (clk_pix),
    .sample      (filter_sample),
    .coefficient (coefficient),
    .total       (total)
  );

  // OUTPUT
  logic final_valid;
  logic final_sof;
  logic final_eol;

  slice_delay #(
    .WIDTH (1),
    .DEPTH (9),
    .CLEAR (1'b1)
  ) u_valid_delay (
    .clk      (clk_pix),
    .rst_n    (rst_n_q),
    .data_in  (kernel_read),
    .data_out (final_valid)
  );

  slice_delay #(
    .WIDTH (2),
    .DEPTH (16)
  ) u_marker_delay (
    .clk      (clk_pix),
    .rst_n    (rst_n_q),
    .data_in  ({word_sof, word_eol}),
    .data_out ({final_sof, final_eol})
  );

  slice_output #(
    .TOTAL_BITS (TOTAL_BITS)
  ) u_output (
    .clk        (clk_pix),
    .rst_n      (rst_n_q),
    .word_valid (final_valid),
    .word_sof   (final_sof),
    .word_eol   (final_eol),
    .total      (total),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_sof    (out_sof),
    .out_eol    (out_eol)
  );

  // SCAN
  // Chains are stitched after placement, so the outputs are tied low here.
  assign scan_out = 4'd0;

endmodule
