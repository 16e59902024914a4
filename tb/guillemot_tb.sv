`timescale 1ns / 1ps

module guillemot_tb;

  import guillemot_bench_pkg::*;

  guillemot_tb_if bus ();
  guillemot_bench bench;
  logic [35:0]    scan_out;

  // CLOCKS
  // Both resets are held low from time 0 by the interface, and the bench releases them.
  initial begin : pixel_clock
    real period_ns;
    int  period_ps;
    real high_ns;
    real low_ns;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) bus.clk_pix = 1'b1;
      #(high_ns) bus.clk_pix = 1'b0;
    end
  end

  // The APB clock starts at an offset that no multiple of the pixel period meets, so the two clocks slide past
  // each other. The offset can be moved with +apb_phase_ns.
  initial begin : apb_clock
    real phase_ns;
    phase_ns = 3.14159;
    void'($value$plusargs("apb_phase_ns=%f", phase_ns));
    #(phase_ns);
    forever begin
      bus.clk_apb = 1'b1;
      #5.0 bus.clk_apb = 1'b0;
      #5.0;
    end
  end

  // APB DRIVE
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;

  always @(negedge bus.clk_apb) begin
    apb_psel    = bus.apb_psel;
    apb_penable = bus.apb_penable;
    apb_pwrite  = bus.apb_pwrite;
    apb_paddr   = bus.apb_paddr;
    apb_pwdata  = bus.apb_pwdata;
  end

  // PIXEL DRIVE
  // The bench's classes write the interface, and Verilator does not wake the design's combinational logic on such a
  // write. Module processes therefore copy the inputs at the falling edge, half a cycle before the design samples them.
  logic        src_valid;
  logic [29:0] src_data;
  logic        src_sof;
  logic        src_eol;
  logic        pix_line_req;
  logic        pix_frame_req;

  always @(negedge bus.clk_pix) begin
    src_valid     = bus.src_valid;
    src_data      = bus.src_data;
    src_sof       = bus.src_sof;
    src_eol       = bus.src_eol;
    pix_line_req  = bus.pix_line_req;
    pix_frame_req = bus.pix_frame_req;
  end

  // RESET DRIVE
  // A class write to the interface does not wake the design's combinational logic either, and a reset that reaches
  // its flops through gates would then assert only at the next clock edge. Module processes copy each reset as soon
  // as it changes.
  logic        rst_pix_n;
  logic        rst_apb_n;

  initial begin : pixel_reset_drive
    rst_pix_n = bus.rst_pix_n;
    forever begin
      @(bus.rst_pix_n);
      rst_pix_n = bus.rst_pix_n;
    end
  end

  initial begin : apb_reset_drive
    rst_apb_n = bus.rst_apb_n;
    forever begin
      @(bus.rst_apb_n);
      rst_apb_n = bus.rst_apb_n;
    end
  end

  // DUT
  guillemot dut (
    .clk_pix       (bus.clk_pix),
    .rst_pix_n     (rst_pix_n),
    .clk_apb       (bus.clk_apb),
    .rst_apb_n     (rst_apb_n),
    .src_valid     (src_valid),
    .src_ready     (bus.src_ready),
    .src_data      (src_data),
    .src_sof       (src_sof),
    .src_eol       (src_eol),
    .pix_line_req  (pix_line_req),
    .pix_frame_req (pix_frame_req),
    .pix_valid     (bus.pix_valid),
    .pix_data      (bus.pix_data),
    .pix_sof       (bus.pix_sof),
    .pix_eol       (bus.pix_eol),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (bus.apb_prdata),
    .apb_pready    (bus.apb_pready),
    .apb_pslverr   (bus.apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out)
  );

  // TEST
  initial begin : main
    bench = new(bus);
    bench.run();
  end

endmodule
