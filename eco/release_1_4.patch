diff -ruN a/rtl/guillemot.sv b/rtl/guillemot.sv
--- a/rtl/guillemot.sv
+++ b/rtl/guillemot.sv
@@ -125,6 +125,7 @@
   logic [1:0]  coef_lane;
   logic [31:0] coef_data;
   logic        awake;
+  logic        settled;
   logic        arming;
   logic        underrun;
   logic        lost;
@@ -142,7 +143,7 @@
     .busy          (coef_busy),
     .clk_pix       (clk_pix),
     .pixel_reset_n (pixel_reset_n),
-    .pixel_awake   (awake),
+    .pixel_settled (settled),
     .pixel_idle    (coef_idle),
     .coef_write    (coef_write),
     .coef_address  (coef_address),
@@ -164,7 +165,8 @@
     .line_counts   (line_counts),
     .lost_requests (lost_requests),
     .running_sync  (running_sync),
-    .busy_sync     (busy_sync)
+    .busy_sync     (busy_sync),
+    .guard_done    (settled)
   );
 
   // PIXEL CONTROL
diff -ruN a/rtl/top_coef_transfer.sv b/rtl/top_coef_transfer.sv
--- a/rtl/top_coef_transfer.sv
+++ b/rtl/top_coef_transfer.sv
@@ -10,7 +10,7 @@
 
   input  logic        clk_pix,
   input  logic        pixel_reset_n,
-  input  logic        pixel_awake,
+  input  logic        pixel_settled,   // high from 32 cycles after a pixel reset
   output logic        pixel_idle,
   output logic        coef_write,
   output logic [7:0]  coef_address,
@@ -62,15 +62,17 @@
     .q   (request_sync)
   );
 
-  // A request still high after a pixel reset is taken again once the slices are out of reset.
-  assign take = request_sync && !acknowledge && pixel_awake;
+  // For 32 cycles after a pixel reset a request is acknowledged and not written, so a lane in flight is written
+  // before the reset or lost, never after it. A write taken before STATUS.locked shows the reset raises its request
+  // within 32 ns of the reset's start, and even after the shortest reset those cycles end 44 ns after that start.
+  assign take = request_sync && !acknowledge && pixel_settled;
 
   always_ff @(posedge clk_pix) begin
     if (!pixel_reset_n) begin
       acknowledge <= 1'b0;
       coef_write  <= 1'b0;
     end else begin
-      acknowledge <= take || (acknowledge && request_sync);
+      acknowledge <= request_sync;
       coef_write  <= take;
     end
   end
@@ -83,6 +85,7 @@
     end
   end
 
-  assign pixel_idle = !request_sync && !acknowledge;
+  // STATUS.locked stays high through those 32 cycles, so no write that software makes after it is dropped.
+  assign pixel_idle = !request_sync && !acknowledge && pixel_settled;
 
 endmodule
diff -ruN a/rtl/top_status_transfer.sv b/rtl/top_status_transfer.sv
--- a/rtl/top_status_transfer.sv
+++ b/rtl/top_status_transfer.sv
@@ -14,7 +14,8 @@
   output logic [31:0] line_counts,   // {errors, underruns}
   output logic [15:0] lost_requests,
   output logic        running_sync,
-  output logic        busy_sync
+  output logic        busy_sync,
+  output logic        guard_done     // high from 32 cycles after a pixel reset
 );
 
   localparam logic [4:0] GUARD_LAST = 5'd31;
@@ -24,7 +25,6 @@
   logic [15:0] lost_count;
   logic [16:0] error_sum;
   logic [4:0]  guard_count;
-  logic        guard_done;
   logic [47:0] hold;
   logic        request;
   logic        request_sync;
diff -ruN a/tb/guillemot_bench_pkg.sv b/tb/guillemot_bench_pkg.sv
--- a/tb/guillemot_bench_pkg.sv
+++ b/tb/guillemot_bench_pkg.sv
@@ -1777,6 +1777,210 @@
       check_counts();
     endtask
 
+    // COEFFICIENT LOAD ACROSS A PIXEL RESET
+    localparam int READ_WORDS = 160;   // sets 0 to 4
+    localparam int SWEEP_POINTS = 26;
+    localparam real SWEEP_FIRST_NS = -36.0;
+    localparam real SWEEP_SPAN_NS = 100.0;
+
+    // The bench's timing follows the new period, so it is changed only while rst_pix_n is low.
+    function automatic void set_pixel_period(real ns);
+      if (vif.rst_pix_n !== 1'b0) fail("bench: pixel period changed outside a pixel reset");
+      vif.pix_period_ns = ns;
+      period_ns = ns;
+    endfunction
+
+    // One lane with the pixel reset falling offset_ns from the clk_apb edge that completes the write, held for the
+    // given number of cycles. The write is refused when STATUS.locked already shows the reset.
+    task automatic coef_lane_at(int address, int lane, logic [31:0] data, real offset_ns, int cycles,
+                                output bit accepted);
+      logic [31:0] read_data;
+      bit          error;
+      real         edge_time;
+      if (model.coef_address != address || model.coef_lane != lane) coef_address_write(address, lane);
+      wait_apb(COEF_BUSY_CYCLES + LOCK_LAG_CYCLES + 1);
+      edge_time = $realtime + 4 * apb_period_ns;
+      pulse_pix_reset(4 * apb_period_ns + offset_ns, cycles);
+      wait_apb(1);
+      apb_next_drive = -1.0;
+      apb_transfer(1, COEF_DATA, data, read_data, error);
+      if (apb_done_time != edge_time)
+        fail($sformatf("bench: lane write completed at %0.3f ns, planned for %0.3f ns", apb_done_time, edge_time));
+      accepted = !error;
+      if (accepted) regs.write(COEF_DATA, data, apb_done_time);
+
+      // the caller waits for the reset to end, so it must have begun
+      if ($realtime < edge_time + offset_ns) #(edge_time + offset_ns - $realtime + 0.001);
+    endtask
+
+    // Software's side of the interface note: it writes the lanes of word a in the given order, meets a pixel reset
+    // in the transfer of the lane at position k, waits for STATUS.locked and coef_busy to clear, reloads the word
+    // from its first lane and goes on with the next word in the same order.
+    task automatic reload_across_reset(int a, int order [VTAPS], int k, real offset_ns, int cycles, coef_word_t word,
+                                       coef_word_t next_word);
+      bit accepted;
+      int b;
+      b = (a + 1) % TABLE_WORDS;
+      for (int i = 0; i < k; i++) coef_lane(a, order[i], lane_data(word, order[i]));
+      coef_lane_at(a, order[k], lane_data(word, order[k]), offset_ns, cycles, accepted);
+      wait_resets_done();
+      wait_status(STATUS_LOCKED | STATUS_COEF_BUSY, 0);
+
+      coef_address_write(a, order[0]);
+      foreach (order[i]) coef_lane(a, order[i], lane_data(word, order[i]));
+      foreach (order[i]) coef_lane(b, order[i], lane_data(next_word, order[i]));
+      model_word(a, word);
+      model_word(b, next_word);
+    endtask
+
+    // Every word of the table that a 4x frame reads is compared through the output, and each listed word must have
+    // been read with a weight, so that a wrong word cannot pass unseen.
+    task automatic check_table(config_t cfg, int image_seed, int listed [$]);
+      foreach (panel.table_reads[a]) panel.table_reads[a] = 0;
+      write_config(cfg);
+      enable_scaler();
+      send_frame(IMAGE_MIXED, image_seed, cfg);
+      send_frame(IMAGE_MIXED, image_seed + 1, cfg);
+      run_frame(4, 3900);
+      wait_quiet();
+      stop_scaler();
+      foreach (listed[n])
+        if (panel.table_reads[listed[n]] == 0)
+          fail($sformatf("bench: table word %0d was not read by the check", listed[n]));
+    endtask
+
+    task automatic test_coef_reset();
+      config_t     flat;
+      config_t     wide;
+      coef_table_t loaded;
+      coef_table_t fresh;
+      coef_word_t  word_255;
+      coef_word_t  gain_64;
+      int          order [VTAPS];
+      int          others [2];
+      int          listed [$];
+      int          pair;
+      int          k;
+      int          swap;
+      real         offset;
+      real         fall_ns [4];
+      int          held [4];
+      int          flight;
+      int          address;
+      real         nominal;
+
+      // A lane of the previous test may still be staged in the slices, so a quiet reset clears them first. Sets 5 to
+      // 7 are never read, so of them only word 255 is loaded.
+      step("table loaded");
+      wait_apb(COEF_BUSY_CYCLES + 2);
+      pulse_pix_reset(0.0);
+      wait_resets_done();
+      wait_status(STATUS_LOCKED | STATUS_COEF_BUSY, 0);
+      model_setup::random(seed + 40, 1, loaded);
+      coef_address_write(0, 0);
+      for (int a = 0; a < READ_WORDS; a++)
+        for (int lane = 0; lane < VTAPS; lane++) coef_plain(lane_data(loaded[a], lane));
+      coef_address_write(255, 0);
+      for (int lane = 0; lane < VTAPS; lane++) coef_plain(lane_data(loaded[255], lane));
+      for (int a = 0; a < READ_WORDS; a++)
+        if (model.kernels[a] !== loaded[a]) fail($sformatf("bench: model word %0d differs after the load", a));
+      regs.coef_manual = 1;
+
+      // 16 x 4 source on every slice, both steps 1/65536, so every subpixel reads kernel 0 at phase 0 and, the picture
+      // being flat, at strength 0.
+      flat.src_width = 16;
+      flat.src_height = 4;
+      flat.out_height = 2;
+      flat.hstep = 1;
+      flat.vstep = 1;
+      flat.vstart = 0;
+      for (int s = 0; s < SLICES; s++) begin
+        flat.slice_first[s] = 0;
+        flat.slice_width[s] = 16;
+        flat.slice_hstart[s] = 0;
+      end
+      word_255 = {32'h0202_0202, 32'h0C0C_0C0C, 32'h0202_0202};
+      gain_64 = {32'h0404_0404, 32'h0808_0808, 32'h0404_0404};
+
+      // The reset falls after lane 2 of word 255 completes, before its acknowledge reaches the register side. A
+      // lane 2 taken after the reset would complete the reloaded word 255 early and give word 0 its tap row 2.
+      step("word 255 in flight, then word 0");
+      fall_ns = '{0.3, 7.1, 7.8, 8.0};
+      held = '{16, 19, 22, 25};
+      foreach (fall_ns[n]) begin
+        order = '{0, 1, 2};
+        reload_across_reset(255, order, 2, fall_ns[n], held[n], word_255, gain_64);
+        write_config(flat);
+        enable_scaler();
+        panel.red_flat = 600;
+        send_frame(IMAGE_FLAT, seed, flat);
+        send_frame(IMAGE_FLAT, seed, flat);
+        run_frame(2, 3900);
+        wait_quiet();
+        panel.red_flat = -1;
+        stop_scaler();
+      end
+
+      // Output lines 0 to 3 sit on source line 1 at vertical phases 0 to 3, with three distinct lines in the window,
+      // so the check frame reads every word of sets 0 to 4.
+      wide = model_setup::mode(1920, 4, 4);
+      wide.out_height = 4;
+      wide.vstart = 65536;
+
+      // The reset is swept from 36 ns before the lane write completes, where the write may be refused or taken
+      // before STATUS.locked shows the reset, to after coef_busy falls. Three points in four have the lane in flight
+      // last in its word's order, where a lane taken after the reset shifts every word that follows. Every point
+      // writes a pair of words of its own, and pairs 2 and 5 are left for the next step.
+      model_setup::random(seed + 41, 1, fresh);
+      listed.delete();
+      for (int step_number = 0; step_number < VTAPS; step_number++) begin
+        flight = (seed + step_number) % VTAPS;
+        step($sformatf("pixel reset across lane %0d in flight", flight));
+        for (int n = 0; n < SWEEP_POINTS; n++) begin
+          pair = ((step_number * SWEEP_POINTS + n) * 3 + 8) % (READ_WORDS / 2);
+          k = (n % 4 == 3) ? (n / 4) % 2 : VTAPS - 1;
+          swap = random.range(1, 2);
+          others = '{(flight + swap) % VTAPS, (flight + VTAPS - swap) % VTAPS};
+          for (int i = 0; i < VTAPS; i++) order[i] = (i == k) ? flight : others[(i < k) ? i : i - 1];
+          offset = SWEEP_FIRST_NS + (n + real'(step_number) / VTAPS) * SWEEP_SPAN_NS / SWEEP_POINTS;
+          reload_across_reset(2 * pair, order, k, offset, PIX_RESET_CYCLES + (n * 7) % 10, fresh[2 * pair],
+                              fresh[2 * pair + 1]);
+          listed.push_back(2 * pair);
+          listed.push_back(2 * pair + 1);
+        end
+      end
+
+      // At a quarter of the pixel clock, the 32 cycles in which the pixel side drops requests after its reset outlast
+      // the APB round trip, so a lane written as soon as STATUS.locked falls is lost if locked falls too early.
+      step("first lanes after a pixel reset at a quarter of the pixel clock");
+      address = 4;
+      coef_address_write(address, 0);
+      wait_apb(2);
+      nominal = period_ns;
+      vif.rst_pix_n = 1'b0;
+      set_pixel_period(4.0 * nominal);
+      #(PIX_RESET_CYCLES * period_ns + 0.002);
+      vif.rst_pix_n = 1'b1;
+      wait_status(STATUS_LOCKED | STATUS_COEF_BUSY, 0);
+      for (int lane = 0; lane < VTAPS; lane++) begin
+        if (lane > 0) wait_status(STATUS_COEF_BUSY, 0);
+        reg_write(COEF_DATA, lane_data(fresh[address], lane));
+      end
+      wait_status(STATUS_LOCKED | STATUS_COEF_BUSY, 0);
+      vif.rst_pix_n = 1'b0;
+      set_pixel_period(nominal);
+      #(PIX_RESET_CYCLES * period_ns + 0.002);
+      vif.rst_pix_n = 1'b1;
+      wait_resets_done();
+      wait_status(STATUS_LOCKED | STATUS_COEF_BUSY, 0);
+      model_word(address, fresh[address]);
+      listed.push_back(address);
+
+      step("every word read through the output");
+      check_table(wide, seed + 50, listed);
+      regs.coef_manual = 0;
+    endtask
+
     // END
     task automatic finish_test();
       wait_quiet();
@@ -1795,6 +1999,8 @@
     endtask
 
     task run();
+      string tests [$];
+      int    first;
       if (!$value$plusargs("test=%s", test)) test = "workload";
       void'($value$plusargs("seed=%d", seed));
       void'($value$plusargs("period_ns=%f", period_ns));
@@ -1816,24 +2022,36 @@
         watchdog();
       join_none
 
+      // A run may name several tests, separated by commas, which then follow each other in one simulation.
+      first = 0;
+      for (int i = 0; i <= test.len(); i++)
+        if (i == test.len() || test[i] == ",") begin
+          tests.push_back(test.substr(first, i - 1));
+          first = i + 1;
+        end
+
       step("reset from a random state");
       start_bench();
-      step("configuration");
-      case (test)
-        "workload": test_workload();
-        "pacing": test_pacing();
-        "underrun": test_underrun();
-        "apb": test_apb();
-        "coef": test_coef();
-        "scale4x": test_scale4x();
-        "disable": test_disable();
-        "reset_pix": test_reset_pix();
-        "reset_apb": test_reset_apb();
-        "reset_both": test_reset_both();
-        "stream": test_stream();
-        "lost": test_lost();
-        default: fail($sformatf("unknown test %s", test));
-      endcase
+      foreach (tests[t]) begin
+        test_name = $sformatf("test=%s", tests[t]);
+        step("configuration");
+        case (tests[t])
+          "workload": test_workload();
+          "pacing": test_pacing();
+          "underrun": test_underrun();
+          "apb": test_apb();
+          "coef": test_coef();
+          "scale4x": test_scale4x();
+          "disable": test_disable();
+          "reset_pix": test_reset_pix();
+          "reset_apb": test_reset_apb();
+          "reset_both": test_reset_both();
+          "stream": test_stream();
+          "lost": test_lost();
+          "coef_reset": test_coef_reset();
+          default: fail($sformatf("unknown test %s", tests[t]));
+        endcase
+      end
       finish_test();
     endtask
 
diff -ruN a/tb/guillemot_tb.sv b/tb/guillemot_tb.sv
--- a/tb/guillemot_tb.sv
+++ b/tb/guillemot_tb.sv
@@ -9,20 +9,18 @@
   logic [35:0]    scan_out;
 
   // CLOCKS
-  // Both resets are held low from time 0 by the interface, and the bench releases them.
+  // Both resets are held low from time 0 by the interface, and the bench releases them. The pixel period is read
+  // in every cycle, because the bench may change it while the pixel domain is in reset.
   initial begin : pixel_clock
     real period_ns;
     int  period_ps;
-    real high_ns;
-    real low_ns;
     period_ns = 0.889;
     void'($value$plusargs("period_ns=%f", period_ns));
-    period_ps = int'(period_ns * 1000.0);
-    high_ns = (period_ps / 2) / 1000.0;
-    low_ns = (period_ps - period_ps / 2) / 1000.0;
+    bus.pix_period_ns = period_ns;
     forever begin
-      #(low_ns) bus.clk_pix = 1'b1;
-      #(high_ns) bus.clk_pix = 1'b0;
+      period_ps = int'(bus.pix_period_ns * 1000.0);
+      #((period_ps - period_ps / 2) / 1000.0) bus.clk_pix = 1'b1;
+      #((period_ps / 2) / 1000.0) bus.clk_pix = 1'b0;
     end
   end
 
diff -ruN a/tb/guillemot_tb_if.sv b/tb/guillemot_tb_if.sv
--- a/tb/guillemot_tb_if.sv
+++ b/tb/guillemot_tb_if.sv
@@ -3,6 +3,7 @@
 interface guillemot_tb_if;
 
   logic        clk_pix = 1'b0;
+  real         pix_period_ns = 0.889;
   logic        rst_pix_n = 1'b0;
   logic        clk_apb = 1'b0;
   logic        rst_apb_n = 1'b0;
diff -ruN a/tb/guillemot_tb_pkg.sv b/tb/guillemot_tb_pkg.sv
--- a/tb/guillemot_tb_pkg.sv
+++ b/tb/guillemot_tb_pkg.sv
@@ -163,7 +163,8 @@
   typedef enum int {
     IMAGE_MIXED,       // regions of noise from flat to full range, so every strength and direction occurs
     IMAGE_COLUMNS,     // IMAGE_MIXED of line 0 on every line
-    IMAGE_RED_FLAT     // IMAGE_MIXED with red held at 1000
+    IMAGE_RED_FLAT,    // IMAGE_MIXED with red held at 1000
+    IMAGE_FLAT         // red 600, green 400 and blue 200 everywhere
   } image_t;
 
   function automatic logic [9:0] noisy(int base, int amplitude, int unsigned noise);
@@ -180,6 +181,7 @@
     logic [9:0] green;
     logic [9:0] blue;
 
+    if (kind == IMAGE_FLAT) return {10'd600, 10'd400, 10'd200};
     if (kind == IMAGE_COLUMNS) line = 0;
 
     // regions of 24 columns by 3 lines, each with its own colour and noise amplitude
@@ -195,9 +197,9 @@
     return {red, green, blue};
   endfunction
 
-  // Lines of IMAGE_COLUMNS are all alike, so they share one content number.
+  // Lines of IMAGE_COLUMNS and IMAGE_FLAT are all alike, so they share one content number.
   function automatic int content_id(image_t kind, int seed, int line);
-    if (kind == IMAGE_COLUMNS) line = 0;
+    if (kind == IMAGE_COLUMNS || kind == IMAGE_FLAT) line = 0;
     return (int'(kind) << 28) | ((seed & 'hffff) << 12) | (line & 'hfff);
   endfunction
 
@@ -458,6 +460,7 @@
     bit             unknown_allowed;
     int             red_flat;            // value every red word must have, or -1
     int             red_strengths [16];
+    int             table_reads [TABLE_WORDS];   // weighted reads of each word, from the first render of a line
     int             directions [4];
     int             late_lines;
 
@@ -501,6 +504,7 @@
       late_lines = 0;
       alternative = 0;
       foreach (red_strengths[s]) red_strengths[s] = 0;
+      foreach (table_reads[a]) table_reads[a] = 0;
       foreach (directions[d]) directions[d] = 0;
       foreach (choice[a]) choice[a] = -1;
     endfunction
@@ -622,6 +626,8 @@
           words[k][j] = info.known ? shortint'(info.value) : -16'sd1;
           if (info.channel == 0 && info.known) red_strengths[info.strength]++;
           directions[info.direction]++;
+          if (info.known) table_reads[info.iso_address]++;
+          if (info.known && info.strength > 0) table_reads[info.dir_address]++;
         end
       if (!alternative) cache[key] = words;
     endfunction
