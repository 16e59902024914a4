`timescale 1ns / 1ps

module fourstate_tb;

  localparam int SLICES = 8;
  localparam int SOURCE_WIDTH = 3840;
  localparam int SOURCE_HEIGHT = 2160;
  localparam int PANEL_WIDTH = 7680;
  localparam int APRON = 4;

  // CLOCKS
  logic clk_pix = 1'b0;
  logic clk_apb = 1'b0;

  always #0.4445 clk_pix = ~clk_pix;

  initial begin
    #3.3;
    forever #5.0 clk_apb = ~clk_apb;
  end

  // DUT
  // Every input has a known value from time 0, so any X at an output comes from the design's own state.
  logic        rst_pix_n = 1'b0;
  logic        rst_apb_n = 1'b0;
  logic        src_valid = 1'b0;
  logic        src_ready;
  logic [29:0] src_data = '0;
  logic        src_sof = 1'b0;
  logic        src_eol = 1'b0;
  logic        pix_line_req = 1'b0;
  logic        pix_frame_req = 1'b0;
  logic        pix_valid;
  logic [79:0] pix_data;
  logic        pix_sof;
  logic        pix_eol;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  guillemot dut (.*);

  // X CHECKS
  int  errors = 0;
  int  pixel_cycles = 0;
  int  apb_cycles = 0;
  int  reads = 0;
  int  words = 0;
  bit  pixel_checked = 0;
  bit  apb_checked = 0;

  task automatic unknown(string name, string value);
    errors++;
    if (errors <= 20) $display("fourstate: %s is %s at %0.3f ns", name, value, $realtime);
  endtask

  always @(posedge clk_pix) begin
    if (pixel_checked) begin
      pixel_cycles++;
      if ($isunknown(src_ready)) unknown("src_ready", $sformatf("%b", src_ready));
      if ($isunknown(pix_valid)) unknown("pix_valid", $sformatf("%b", pix_valid));
      if ($isunknown(pix_sof)) unknown("pix_sof", $sformatf("%b", pix_sof));
      if ($isunknown(pix_eol)) unknown("pix_eol", $sformatf("%b", pix_eol));
      if (pix_valid === 1'b1) words++;
    end
  end

  always @(posedge clk_apb) begin
    if (apb_checked) begin
      apb_cycles++;
      if ($isunknown(apb_pready)) unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
      if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite) begin
        reads++;
        if ($isunknown(apb_prdata)) unknown($sformatf("apb_prdata of %h", apb_paddr), $sformatf("%h", apb_prdata));
      end
    end
  end

  // X INJECTION
  // For the failing run only. +inject_x=pixel puts an X into the first gather stage of the valid marker,
  // and +inject_x=apb drives rst_apb_n to X for one clk_apb cycle, once the first output word is out.
  string inject_x = "";

  initial begin
    void'($value$plusargs("inject_x=%s", inject_x));
    wait (words > 0);
    if (inject_x == "pixel") begin
      @(negedge clk_pix) dut.u_gather.valid_stage[0] = 1'bx;
    end else if (inject_x == "apb") begin
      @(negedge clk_apb) rst_apb_n = 1'bx;
      @(negedge clk_apb) rst_apb_n = 1'b1;
    end
  end

  // RESETS
  // Each reset is held for its minimum length, and checking starts as it is released.
  initial begin : pixel_reset
    repeat (16) @(posedge clk_pix);
    @(negedge clk_pix);
    rst_pix_n = 1'b1;
    pixel_checked = 1;
  end

  initial begin : apb_reset
    repeat (4) @(posedge clk_apb);
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    apb_checked = 1;
  end

  // APB
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(posedge clk_apb);
    #2.5;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge clk_apb);
    #2.5;
    apb_penable = 1'b1;
    do @(negedge clk_apb); while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge clk_apb);
    #2.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(1, address, data, read_data, error);
    if (error !== 1'b0) $display("NOTE: write of %h to %h answered pslverr %b", data, address, error);
  endtask

  task automatic register_read(logic [11:0] address);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(0, address, '0, read_data, error);
  endtask

  task automatic read_every_register();
    for (int offset = 'h000; offset <= 'h024; offset += 4) register_read(12'(offset));
    for (int k = 0; k < SLICES; k++)
      for (int field = 0; field < 3; field++) register_read(12'('h040 + 16 * k + 4 * field));
  endtask

  // 2x from 3840 x 2160
  task automatic configure();
    longint first;
    longint last;
    longint position;
    register_write('h008, {4'd0, 12'(SOURCE_HEIGHT), 4'd0, 12'(SOURCE_WIDTH)});
    register_write('h00C, 32'(2 * SOURCE_HEIGHT));
    register_write('h010, 32'(SOURCE_WIDTH * 65536 / (4 * PANEL_WIDTH)));
    register_write('h014, 32'(65536 / 2));
    register_write('h018, 32'(28'(-16384)));
    for (int k = 0; k < SLICES; k++) begin
      first = (k * SOURCE_WIDTH / SLICES < APRON) ? 0 : k * SOURCE_WIDTH / SLICES - APRON;
      last = ((k + 1) * SOURCE_WIDTH / SLICES - 1 + APRON >= SOURCE_WIDTH) ? SOURCE_WIDTH - 1
             : (k + 1) * SOURCE_WIDTH / SLICES - 1 + APRON;
      position = (((longint'(k) * PANEL_WIDTH + 1) * SOURCE_WIDTH - 4 * PANEL_WIDTH) * 16) / 15 - first * 65536;
      register_write(12'('h040 + 16 * k), 32'(first));
      register_write(12'('h044 + 16 * k), 32'(last - first + 1));
      register_write(12'('h048 + 16 * k), 32'(26'(position)));
    end
  endtask

  // SOURCE AND PANEL
  task automatic send_line(int line);
    for (int column = 0; column < SOURCE_WIDTH; column++) begin
      src_valid = 1'b1;
      src_data = {10'(line + column), 10'(3 * column), 10'(line)};
      src_sof = line == 0 && column == 0;
      src_eol = column == SOURCE_WIDTH - 1;
      do @(posedge clk_pix); while (src_ready !== 1'b1);
      #0.2;
    end
    src_valid = 1'b0;
    src_sof = 1'b0;
    src_eol = 1'b0;
  endtask

  task automatic request(bit frame);
    @(posedge clk_pix);
    #0.2;
    pix_line_req = 1'b1;
    pix_frame_req = frame;
    @(posedge clk_pix);
    #0.2;
    pix_line_req = 1'b0;
    pix_frame_req = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    int lines;
    lines = 1;
    void'($value$plusargs("lines=%d", lines));
    wait (pixel_checked && apb_checked);

    read_every_register();
    configure();
    read_every_register();

    // A coefficient word of three lanes reaches every slice, so the table transfer also runs.
    register_write('h020, 32'd0);
    for (int lane = 0; lane < 3; lane++) begin
      register_write('h024, 32'h10101010 * (lane + 1));
      repeat (10) @(posedge clk_apb);
    end
    register_write('h000, 32'd1);
    read_every_register();

    fork
      for (int line = 0; line < lines + 2; line++) send_line(line);
    join_none
    repeat (64) @(posedge clk_pix);
    request(1);
    repeat (lines - 1) request(0);
    wait (words >= lines * 3840 || errors > 0);
    repeat (100) @(posedge clk_pix);
    disable fork;
    read_every_register();

    $display("fourstate: %0d clk_pix and %0d clk_apb cycles checked, %0d register reads, %0d output words",
             pixel_cycles, apb_cycles, reads, words);
    if (errors > 0) begin
      $display("fourstate: FAIL, %0d unknown values", errors);
    end else if (words < lines * 3840) begin
      $display("fourstate: FAIL, %0d output words, %0d expected", words, lines * 3840);
    end else begin
      $display("fourstate: PASS");
    end
    $finish;
  end

  initial begin
    #100us;
    $display("fourstate: FAIL, time-out at %0.3f ns with %0d output words and %0d unknown values", $realtime, words,
             errors);
    $finish;
  end

endmodule
