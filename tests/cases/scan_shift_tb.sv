`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 36;
  localparam int COMPARED = 64;   // bits checked at each scan_out once the chain is full
  localparam int MAX_CYCLES = 4096;

  // CHAIN TABLE
  // +chains names a file of one line a chain: scan bit, flops and inversions.
  int length [CHAINS];
  int inversions [CHAINS];

  initial begin : read_chains
    string file_name;
    int    handle;
    int    bit_index;
    int    flops;
    int    count;
    if (!$value$plusargs("chains=%s", file_name)) $fatal(1, "scan_shift: no +chains file given");
    handle = $fopen(file_name, "r");
    if (handle == 0) $fatal(1, "scan_shift: cannot open %s", file_name);
    foreach (length[chain]) length[chain] = 0;
    while ($fscanf(handle, "%d %d %d", bit_index, flops, count) == 3) begin
      length[bit_index] = flops;
      inversions[bit_index] = count;
    end
    $fclose(handle);
    foreach (length[chain]) begin
      if (length[chain] == 0) $fatal(1, "scan_shift: chain %0d missing from %s", chain, file_name);
    end
  end

  // CLOCKS
  // Both domains shift at 100 MHz on the same edges, so one count of edges serves every chain.
  logic clk = 1'b0;

  always #5.0 clk = ~clk;

  // DUT
  // Shift mode: the reset synchronizers pass their pins, which are held inactive.
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  guillemot dut (
    .clk_pix       (clk),
    .rst_pix_n     (1'b1),
    .clk_apb       (clk),
    .rst_apb_n     (1'b1),
    .src_valid     (1'b0),
    .src_ready     (),
    .src_data      (30'd0),
    .src_sof       (1'b0),
    .src_eol       (1'b0),
    .pix_line_req  (1'b0),
    .pix_frame_req (1'b0),
    .pix_valid     (),
    .pix_data      (),
    .pix_sof       (),
    .pix_eol       (),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT AND COMPARE
  // The bit driven at one falling edge is read at scan_out length falling edges later, inverted once per
  // inverting stage.
  bit pattern [CHAINS][MAX_CYCLES];

  initial begin
    int cycles;
    int longest;
    int mismatches [CHAINS];
    int failed;
    logic expected;

    #1;
    longest = 0;
    foreach (length[chain]) longest = (length[chain] > longest) ? length[chain] : longest;
    cycles = longest + COMPARED;
    if (cycles > MAX_CYCLES) $fatal(1, "scan_shift: chains of %0d flops exceed the pattern store", longest);
    foreach (pattern[chain, edge_index]) pattern[chain][edge_index] = $urandom_range(1);
    foreach (mismatches[chain]) mismatches[chain] = 0;

    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= length[chain] && edge_index < length[chain] + COMPARED) begin
          expected = pattern[chain][edge_index - length[chain]] ^ inversions[chain][0];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3)
              $display("scan_shift: chain %0d after edge %0d reads %b, expected %b", chain, edge_index,
                       scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edge_index];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %0d inversions, %0d of %0d bits wrong", chain, length[chain],
               inversions[chain], mismatches[chain], COMPARED);
      if (mismatches[chain] != 0) failed++;
    end
    if (failed == 0) begin
      $display("scan_shift: PASS, %0d chains over %0d edges", CHAINS, cycles);
    end else begin
      $display("scan_shift: FAIL, %0d chains", failed);
    end
    $finish;
  end

endmodule
