// Coefficient staging and the two copies of the kernel table.
module slice_coef #(
  parameter int VTAPS = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       write,
  input  logic [7:0]                 write_address,
  input  logic [$clog2(VTAPS)-1:0]   write_lane,
  input  logic [31:0]                write_data,

  input  logic                       read,
  input  logic [1:0]                 direction,
  input  logic [4:0]                 phase,        // {q, p}

  output logic [VTAPS-1:0][3:0][7:0] iso_kernel,   // three cycles after read
  output logic [VTAPS-1:0][3:0][7:0] dir_kernel
);

  localparam int LANE_BITS = $clog2(VTAPS);
  localparam int WORD_BITS = 32 * VTAPS;
  localparam int MACROS    = (WORD_BITS + 127) / 128;

  // STAGING
  // The table has no write mask, so lanes are collected here and the whole word is stored
  // once the last missing lane arrives.
  logic [VTAPS-1:0]       lane_hit;
  logic [VTAPS-1:0]       lane_present_q;
  logic [VTAPS-1:0][31:0] staging_q;
  logic                   complete;

  always_comb begin
    for (int r = 0; r < VTAPS; r++) begin
      lane_hit[r] = write && (write_lane == LANE_BITS'(r));
    end
  end

  assign complete = write && (&(lane_present_q | lane_hit));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_present_q <= '0;
    end else if (complete) begin
      lane_present_q <= '0;
    end else begin
      lane_present_q <= lane_present_q | lane_hit;
    end
  end

  for (genvar r = 0; r < VTAPS; r++) begin : g_lane
    logic        lane_clock;
    logic [31:0] lane_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_hit[r]),
      .test_enable (scan_en),
      .clk_gated   (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      lane_q <= write_data;
    end

    assign staging_q[r] = lane_q;
  end

  // TABLE PORT REGISTERS
  // A store takes the address registers from a read. Stores come only while the scaler is
  // stopped, so no read is lost.
  logic       enable_q;
  logic       store_q;
  logic       read_q;
  logic       data_ready_q;   // read data on the macro outputs
  logic [7:0] iso_address_q;
  logic [7:0] dir_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q     <= 1'b0;
      store_q      <= 1'b0;
      read_q       <= 1'b0;
      data_ready_q <= 1'b0;
    end else begin
      enable_q     <= complete || read;
      store_q      <= complete;
      read_q       <= read;
      data_ready_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      iso_address_q <= write_address;
      dir_address_q <= write_address;
    end else begin
      iso_address_q <= {3'd0, phase};
      dir_address_q <= {3'd1 + {1'b0, direction}, phase};
    end
  end

  // TABLE COPIES
  logic [MACROS*128-1:0] store_word;
  logic [MACROS*128-1:0] iso_word;
  logic [MACROS*128-1:0] dir_word;

  assign store_word = (MACROS * 128)'(staging_q);

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    sram_coef_table u_iso (
      .clk     (clk),
      .ce_in   (enable_q),
      .we_in   (store_q),
      .addr_in (iso_address_q),
      .wd_in   (store_word[m*128 +: 128]),
      .rd_out  (iso_word[m*128 +: 128])
    );

    sram_coef_table u_dir (
      .clk     (clk),
      .ce_in   (enable_q),
      .we_in   (store_q),
      .addr_in (dir_address_q),
      .wd_in   (store_word[m*128 +: 128]),
      .rd_out  (dir_word[m*128 +: 128])
    );
  end

  // OUTPUT REGISTERS
  // Read data is unknown after a cycle without a read, so it is taken only after a read.
  always_ff @(posedge clk) begin
    if (data_ready_q) begin
      iso_kernel <= iso_word[WORD_BITS-1:0];
      dir_kernel <= dir_word[WORD_BITS-1:0];
    end
  end

endmodule
