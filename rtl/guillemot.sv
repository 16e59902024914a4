// Top of the upscaler: APB registers, line sequencing, scatter, gather and the eight column slices.
module guillemot #(
  parameter int VTAPS = 3     // must equal the default of guillemot_slice
) (
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        clk_apb,
  input  logic        rst_apb_n,

  input  logic        src_valid,
  output logic        src_ready,
  input  logic [29:0] src_data,
  input  logic        src_sof,
  input  logic        src_eol,

  input  logic        pix_line_req,
  input  logic        pix_frame_req,
  output logic        pix_valid,
  output logic [79:0] pix_data,
  output logic        pix_sof,
  output logic        pix_eol,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  localparam int EDGE_BITS = $clog2(VTAPS);

  // Edges from seq_start sampled at a slice port to its first out_valid. This must equal LATENCY in
  // guillemot_slice, because a parameter cannot be read from an instance below.
  localparam int SLICE_LATENCY = 21;

  // Of the 64 edges from a request to its first word, the slice takes SLICE_LATENCY and the
  // sequencer output, the slice input sample, four gather stages and pix_data take 7.
  localparam int DUE_DELAY = 64 - 7 - SLICE_LATENCY;

  // RESETS
  logic pixel_reset_n;
  logic slice_reset_n;
  logic apb_reset_n;

  top_reset u_reset (
    .clk_pix       (clk_pix),
    .rst_pix_n     (rst_pix_n),
    .clk_apb       (clk_apb),
    .rst_apb_n     (rst_apb_n),
    .test_mode     (test_mode),
    .pixel_reset_n (pixel_reset_n),
    .slice_reset_n (slice_reset_n),
    .apb_reset_n   (apb_reset_n)
  );

  assign apb_pready = apb_reset_n;

  // REGISTER DOMAIN
  logic             running_sync;
  logic             busy_sync;
  logic             coef_busy;
  logic [31:0]      line_counts;
  logic             enable;
  logic [11:0]      apb_src_width;
  logic [11:0]      apb_src_height;
  logic [12:0]      apb_out_height;
  logic [15:0]      apb_hstep;
  logic [16:0]      apb_vstep;
  logic [27:0]      apb_vstart;
  logic [7:0][11:0] apb_slice_first;
  logic [7:0][8:0]  apb_slice_width;
  logic [7:0][25:0] apb_slice_hstart;
  logic             coef_start;
  logic [7:0]       apb_coef_address;
  logic [1:0]       apb_coef_lane;
  logic [31:0]      apb_coef_data;

  top_apb_registers #(
    .LANES (VTAPS)
  ) u_registers (
    .clk_apb      (clk_apb),
    .reset_n      (apb_reset_n),
    .scan_en      (scan_en),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pslverr  (apb_pslverr),
    .running      (running_sync),
    .pixel_busy   (busy_sync),
    .coef_busy    (coef_busy),
    .line_counts  (line_counts),
    .enable       (enable),
    .src_width    (apb_src_width),
    .src_height   (apb_src_height),
    .out_height   (apb_out_height),
    .hstep        (apb_hstep),
    .vstep        (apb_vstep),
    .vstart       (apb_vstart),
    .slice_first  (apb_slice_first),
    .slice_width  (apb_slice_width),
    .slice_hstart (apb_slice_hstart),
    .coef_start   (coef_start),
    .coef_address (apb_coef_address),
    .coef_lane    (apb_coef_lane),
    .coef_data    (apb_coef_data)
  );

  // CROSSINGS
  logic        coef_idle;
  logic        coef_write;
  logic [7:0]  coef_address;
  logic [1:0]  coef_lane;
  logic [31:0] coef_data;
  logic        awake;
  logic        arming;
  logic        underrun;
  logic [1:0]  line_errors;
  logic        running;
  logic        busy;

  top_coef_transfer u_coef_transfer (
    .clk_apb       (clk_apb),
    .apb_reset_n   (apb_reset_n),
    .start         (coef_start),
    .address       (apb_coef_address),
    .lane          (apb_coef_lane),
    .data          (apb_coef_data),
    .busy          (coef_busy),
    .clk_pix       (clk_pix),
    .pixel_reset_n (pixel_reset_n),
    .pixel_awake   (awake),
    .pixel_idle    (coef_idle),
    .coef_write    (coef_write),
    .coef_address  (coef_address),
    .coef_lane     (coef_lane),
    .coef_data     (coef_data)
  );

  top_status_transfer u_status_transfer (
    .clk_pix       (clk_pix),
    .pixel_reset_n (pixel_reset_n),
    .clear         (arming),
    .underrun      (underrun),
    .line_errors   (line_errors),
    .running       (running),
    .busy          (busy),
    .clk_apb       (clk_apb),
    .apb_reset_n   (apb_reset_n),
    .line_counts   (line_counts),
    .running_sync  (running_sync),
    .busy_sync     (busy_sync)
  );

  // PIXEL CONTROL
  logic copy_load;
  logic fill_enabled;
  logic frame_allowed;
  logic stopped;
  logic frame_due;
  logic frame_finished;
  logic burst_idle;

  top_pixel_control u_control (
    .clk_pix        (clk_pix),
    .reset_n        (pixel_reset_n),
    .enable         (enable),
    .coef_idle      (coef_idle),
    .frame_due      (frame_due),
    .frame_finished (frame_finished),
    .burst_idle     (burst_idle),
    .copy_load      (copy_load),
    .arming         (arming),
    .fill_enabled   (fill_enabled),
    .frame_allowed  (frame_allowed),
    .stopped        (stopped),
    .running        (running),
    .busy           (busy)
  );

  // CONFIGURATION COPY
  logic [11:0]      src_width;
  logic [12:0]      out_height;
  logic [15:0]      hstep;
  logic [16:0]      vstep;
  logic [27:0]      vstart;
  logic [7:0][11:0] slice_first;
  logic [7:0][8:0]  slice_width;
  logic [7:0][25:0] slice_hstart;
  logic [11:0]      width_last;
  logic [11:0]      height_last;
  logic [7:0][12:0] slice_last;

  top_config_copy u_config (
    .clk_pix          (clk_pix),
    .reset_n          (pixel_reset_n),
    .scan_en          (scan_en),
    .copy_load        (copy_load),
    .arming           (arming),
    .apb_src_width    (apb_src_width),
    .apb_src_height   (apb_src_height),
    .apb_out_height   (apb_out_height),
    .apb_hstep        (apb_hstep),
    .apb_vstep        (apb_vstep),
    .apb_vstart       (apb_vstart),
    .apb_slice_first  (apb_slice_first),
    .apb_slice_width  (apb_slice_width),
    .apb_slice_hstart (apb_slice_hstart),
    .src_width        (src_width),
    .out_height       (out_height),
    .hstep            (hstep),
    .vstep            (vstep),
    .vstart           (vstart),
    .slice_first      (slice_first),
    .slice_width      (slice_width),
    .slice_hstart     (slice_hstart),
    .width_last       (width_last),
    .height_last      (height_last),
    .slice_last       (slice_last)
  );

  // SOURCE
  logic        fill_release;
  logic        pixel_valid;
  logic [29:0] pixel_data;
  logic [11:0] pixel_column;
  logic        pixel_final;
  logic        fill_ready;
  logic [11:0] fill_line;

  top_source u_source (
    .clk_pix      (clk_pix),
    .reset_n      (pixel_reset_n),
    .src_valid    (src_valid),
    .src_ready    (src_ready),
    .src_data     (src_data),
    .src_sof      (src_sof),
    .src_eol      (src_eol),
    .fill_enabled (fill_enabled),
    .src_width    (src_width),
    .width_last   (width_last),
    .height_last  (height_last),
    .fill_release (fill_release),
    .awake        (awake),
    .pixel_valid  (pixel_valid),
    .pixel_data   (pixel_data),
    .pixel_column (pixel_column),
    .pixel_final  (pixel_final),
    .fill_ready   (fill_ready),
    .fill_line    (fill_line),
    .line_errors  (line_errors)
  );

  // SCATTER
  logic [7:0]       fill_valid;
  logic [7:0][8:0]  fill_column;
  logic [7:0][29:0] fill_data;
  logic [7:0]       fill_last;

  top_scatter u_scatter (
    .clk_pix      (clk_pix),
    .reset_n      (pixel_reset_n),
    .pixel_valid  (pixel_valid),
    .pixel_data   (pixel_data),
    .pixel_column (pixel_column),
    .pixel_final  (pixel_final),
    .slice_first  (slice_first),
    .slice_last   (slice_last),
    .fill_valid   (fill_valid),
    .fill_column  (fill_column),
    .fill_data    (fill_data),
    .fill_last    (fill_last)
  );

  // SEQUENCER
  logic                       seq_start;
  logic                       seq_sof;
  logic                       seq_rotate;
  logic [1:0]                 seq_vphase;
  logic [EDGE_BITS*VTAPS-1:0] seq_edge;

  top_sequencer #(
    .VTAPS     (VTAPS),
    .DUE_DELAY (DUE_DELAY)
  ) u_sequencer (
    .clk_pix        (clk_pix),
    .reset_n        (pixel_reset_n),
    .awake          (awake),
    .pix_line_req   (pix_line_req),
    .pix_frame_req  (pix_frame_req),
    .frame_allowed  (frame_allowed),
    .stopped        (stopped),
    .out_height     (out_height),
    .vstep          (vstep),
    .vstart         (vstart),
    .height_last    (height_last),
    .fill_ready     (fill_ready),
    .fill_line      (fill_line),
    .fill_release   (fill_release),
    .frame_due      (frame_due),
    .frame_finished (frame_finished),
    .burst_idle     (burst_idle),
    .underrun       (underrun),
    .seq_start      (seq_start),
    .seq_sof        (seq_sof),
    .seq_rotate     (seq_rotate),
    .seq_vphase     (seq_vphase),
    .seq_edge       (seq_edge)
  );

  // SLICES
  logic [7:0][9:0] out_data;
  logic            out_valid;
  logic            out_sof;
  logic            out_eol;

  guillemot_slice u_slice_0 (
    .clk_pix      (clk_pix),
    .rst_pix_n    (slice_reset_n),
    .fill_valid   (fill_valid[0]),
    .fill_column  (fill_column[0]),
    .fill_data    (fill_data[0]),
    .fill_last    (fill_last[0]),
    .seq_start    (seq_start),
    .seq_sof      (seq_sof),
    .seq_rotate   (seq_rotate),
    .seq_vphase   (seq_vphase),
    .seq_edge     (seq_edge),
    .cfg_hstart   (slice_hstart[0]),
    .cfg_hstep    (hstep),
    .cfg_width    (slice_width[0]),
    .coef_write   (coef_write),
    .coef_address (coef_address),
    .coef_lane    (coef_lane),
    .coef_data    (coef_data),
    .out_valid    (out_valid),
    .out_data     (out_data[0]),
    .out_sof      (out_sof),
    .out_eol      (out_eol),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  guillemot_slice u_slice_1 (
    .clk_pix      (clk_pix),
    .rst_pix_n    (slice_reset_n),
    .fill_valid   (fill_valid[1]),
    .fill_column  (fill_column[1]),
    .fill_data    (fill_data[1]),
    .fill_last    (fill_last[1]),
    .seq_start    (seq_start),
    .seq_sof      (seq_sof),
    .seq_rotate   (seq_rotate),
    .seq_vphase   (seq_vphase),
    .seq_edge     (seq_edge),
    .cfg_hstart   (slice_hstart[1]),
    .cfg_hstep    (hstep),
    .cfg_width    (slice_width[1]),
    .coef_write   (coef_write),
    .coef_address (coef_address),
    .coef_lane    (coef_lane),
    .coef_data    (coef_data),
    .out_valid    (),
    .out_data     (out_data[1]),
    .out_sof      (),
    .out_eol      (),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  guillemot_slice u_slice_2 (
    .clk_pix      (clk_pix),
    .rst_pix_n    (slice_reset_n),
    .fill_valid   (fill_valid[2]),
    .fill_column  (fill_column[2]),
    .fill_data    (fill_data[2]),
    .fill_last    (fill_last[2]),
    .seq_start    (seq_start),
    .seq_sof      (seq_sof),
    .seq_rotate   (seq_rotate),
    .seq_vphase   (seq_vphase),
    .seq_edge     (seq_edge),
    .cfg_hstart   (slice_hstart[2]),
    .cfg_hstep    (hstep),
    .cfg_width    (slice_width[2]),
    .coef_write   (coef_write),
    .coef_address (coef_address),
    .coef_lane    (coef_lane),
    .coef_data    (coef_data),
    .out_valid    (),
    .out_data     (out_data[2]),
    .out_sof      (),
    .out_eol      (),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  guillemot_slice u_slice_3 (
    .clk_pix      (clk_pix),
    .rst_pix_n    (slice_reset_n),
    .fill_valid   (fill_valid[3]),
    .fill_column  (fill_column[3]),
    .fill_data    (fill_data[3]),
    .fill_last    (fill_last[3]),
    .seq_start    (seq_start),
    .seq_sof      (seq_sof),
    .seq_rotate   (seq_rotate),
    .seq_vphase   (seq_vphase),
    .seq_edge     (seq_edge),
    .cfg_hstart   (slice_hstart[3]),
    .cfg_hstep    (hstep),
    .cfg_width    (slice_width[3]),
    .coef_write   (coef_write),
    .coef_address (coef_address),
    .coef_lane    (coef_lane),
    .coef_data    (coef_data),
    .out_valid    (),
    .out_data     (out_data[3]),
    .out_sof      (),
    .out_eol      (),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  guillemot_slice u_slice_4 (
    .clk_pix      (clk_pix),
    .rst_pix_n    (slice_reset_n),
    .fill_valid   (fill_valid[4]),
    .fill_column  (fill_column[4]),
    .fill_data    (fill_data[4]),
    .fill_last    (fill_last[4]),
    .seq_start    (seq_start),
    .seq_sof      (seq_sof),
    .seq_rotate   (seq_rotate),
    .seq_vphase   (seq_vphase),
    .seq_edge     (seq_edge),
    .cfg_hstart   (slice_hstart[4]),
    .cfg_hstep    (hstep),
    .cfg_width    (slice_width[4]),
    .coef_write   (coef_write),
    .coef_address (coef_address),
    .coef_lane    (coef_lane),
    .coef_data    (coef_data),
    .out_valid    (),
    .out_data     (out_data[4]),
    .out_sof      (),
    .out_eol      (),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16])
  );

  guillemot_slice u_slice_5 (
    .clk_pix      (clk_pix),
    .rst_pix_n    (slice_reset_n),
    .fill_valid   (fill_valid[5]),
    .fill_column  (fill_column[5]),
    .fill_data    (fill_data[5]),
    .fill_last    (fill_last[5]),
    .seq_start    (seq_start),
    .seq_sof      (seq_sof),
    .seq_rotate   (seq_rotate),
    .seq_vphase   (seq_vphase),
    .seq_edge     (seq_edge),
    .cfg_hstart   (slice_hstart[5]),
    .cfg_hstep    (hstep),
    .cfg_width    (slice_width[5]),
    .coef_write   (coef_write),
    .coef_address (coef_address),
    .coef_lane    (coef_lane),
    .coef_data    (coef_data),
    .out_valid    (),
    .out_data     (out_data[5]),
    .out_sof      (),
    .out_eol      (),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20])
  );

  guillemot_slice u_slice_6 (
    .clk_pix      (clk_pix),
    .rst_pix_n    (slice_reset_n),
    .fill_valid   (fill_valid[6]),
    .fill_column  (fill_column[6]),
    .fill_data    (fill_data[6]),
    .fill_last    (fill_last[6]),
    .seq_start    (seq_start),
    .seq_sof      (seq_sof),
    .seq_rotate   (seq_rotate),
    .seq_vphase   (seq_vphase),
    .seq_edge     (seq_edge),
    .cfg_hstart   (slice_hstart[6]),
    .cfg_hstep    (hstep),
    .cfg_width    (slice_width[6]),
    .coef_write   (coef_write),
    .coef_address (coef_address),
    .coef_lane    (coef_lane),
    .coef_data    (coef_data),
    .out_valid    (),
    .out_data     (out_data[6]),
    .out_sof      (),
    .out_eol      (),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24])
  );

  guillemot_slice u_slice_7 (
    .clk_pix      (clk_pix),
    .rst_pix_n    (slice_reset_n),
    .fill_valid   (fill_valid[7]),
    .fill_column  (fill_column[7]),
    .fill_data    (fill_data[7]),
    .fill_last    (fill_last[7]),
    .seq_start    (seq_start),
    .seq_sof      (seq_sof),
    .seq_rotate   (seq_rotate),
    .seq_vphase   (seq_vphase),
    .seq_edge     (seq_edge),
    .cfg_hstart   (slice_hstart[7]),
    .cfg_hstep    (hstep),
    .cfg_width    (slice_width[7]),
    .coef_write   (coef_write),
    .coef_address (coef_address),
    .coef_lane    (coef_lane),
    .coef_data    (coef_data),
    .out_valid    (),
    .out_data     (out_data[7]),
    .out_sof      (),
    .out_eol      (),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[35:32] = 4'd0;

  // GATHER
  top_gather u_gather (
    .clk_pix   (clk_pix),
    .reset_n   (pixel_reset_n),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_sof   (out_sof),
    .out_eol   (out_eol),
    .pix_valid (pix_valid),
    .pix_data  (pix_data),
    .pix_sof   (pix_sof),
    .pix_eol   (pix_eol)
  );

endmodule
