diff -ruN a/model/guillemot_model_pkg.sv b/model/guillemot_model_pkg.sv
--- a/model/guillemot_model_pkg.sv
+++ b/model/guillemot_model_pkg.sv
@@ -565,4 +565,85 @@
 
   endclass
 
+  // LINE REQUESTS
+  localparam int QUEUE_DEPTH = 15;
+  localparam int COUNT_LIMIT = 65535;
+
+  // The block takes a request, and decides a burst, this many cycles before the request is due or the burst starts.
+  localparam int TAKE_LEAD = 24;
+
+  // A frame request acts on the queue, the fill bank and the scaler state this many cycles before it is due.
+  localparam int FRAME_LEAD = 40;
+
+  typedef enum int {
+    REQUEST_QUEUED,
+    REQUEST_LOST,
+    REQUEST_PAST_FRAME,
+    REQUEST_IGNORED
+  } request_outcome_t;
+
+  // The queue is run TAKE_LEAD cycles behind the block, on the due cycle of each request and the start cycle of each
+  // burst, because a burst is only seen when it starts. Takes and decisions keep their order, and a frame request
+  // acts at abandon_cycle() of its due cycle.
+  function automatic longint abandon_cycle(longint frame_due);
+    return frame_due - FRAME_LEAD + TAKE_LEAD;
+  endfunction
+
+  // Requests that wait for a burst, by due cycle, and the count that LOST_REQUESTS shows.
+  class request_queue;
+    longint waiting [$];
+    bit     open;                       // a frame takes line requests
+    int     height;                     // OUT_SIZE.height of that frame
+    int     claimed;                    // its lines claimed by taken requests
+    int     lost;
+
+    function new();
+      clear();
+    endfunction
+
+    // arming and pixel reset
+    function void clear();
+      waiting.delete();
+      open = 0;
+      height = 0;
+      claimed = 0;
+      lost = 0;
+    endfunction
+
+    // The frame request claims line 0 and is taken into the queue that it emptied.
+    function void frame_start(longint due, int lines);
+      waiting.delete();
+      waiting.push_back(due);
+      open = 1;
+      height = lines;
+      claimed = 1;
+    endfunction
+
+    // Every queued line is dropped. A request taken in the same cycle is dropped too, so the caller abandons first.
+    // Bursts decided before this cycle are sent. The count is kept, as it is when the scaler stops.
+    function void abandon();
+      waiting.delete();
+      open = 0;
+    endfunction
+
+    // A request finds the queue as it was before any burst decided in the same cycle, so the caller decides after.
+    // A lost request claims no line.
+    function request_outcome_t take(longint due);
+      if (!open) return REQUEST_IGNORED;
+      if (claimed >= height) return REQUEST_PAST_FRAME;
+      if (waiting.size() >= QUEUE_DEPTH) begin
+        if (lost < COUNT_LIMIT) lost++;
+        return REQUEST_LOST;
+      end
+      waiting.push_back(due);
+      claimed++;
+      return REQUEST_QUEUED;
+    endfunction
+
+    // a burst takes the oldest request
+    function longint decide();
+      return waiting.pop_front();
+    endfunction
+  endclass
+
 endpackage
diff -ruN a/rtl/guillemot.sv b/rtl/guillemot.sv
--- a/rtl/guillemot.sv
+++ b/rtl/guillemot.sv
@@ -68,6 +68,7 @@
   logic             busy_sync;
   logic             coef_busy;
   logic [31:0]      line_counts;
+  logic [15:0]      lost_requests;
   logic             enable;
   logic [11:0]      apb_src_width;
   logic [11:0]      apb_src_height;
@@ -100,6 +101,7 @@
     .pixel_busy   (busy_sync),
     .coef_busy    (coef_busy),
     .line_counts  (line_counts),
+    .lost_requests (lost_requests),
     .enable       (enable),
     .src_width    (apb_src_width),
     .src_height   (apb_src_height),
@@ -125,6 +127,7 @@
   logic        awake;
   logic        arming;
   logic        underrun;
+  logic        lost;
   logic [1:0]  line_errors;
   logic        running;
   logic        busy;
@@ -153,11 +156,13 @@
     .clear         (arming),
     .underrun      (underrun),
     .line_errors   (line_errors),
+    .lost          (lost),
     .running       (running),
     .busy          (busy),
     .clk_apb       (clk_apb),
     .apb_reset_n   (apb_reset_n),
     .line_counts   (line_counts),
+    .lost_requests (lost_requests),
     .running_sync  (running_sync),
     .busy_sync     (busy_sync)
   );
@@ -311,6 +316,7 @@
     .frame_finished (frame_finished),
     .burst_idle     (burst_idle),
     .underrun       (underrun),
+    .lost           (lost),
     .seq_start      (seq_start),
     .seq_sof        (seq_sof),
     .seq_rotate     (seq_rotate),
diff -ruN a/rtl/top_apb_registers.sv b/rtl/top_apb_registers.sv
--- a/rtl/top_apb_registers.sv
+++ b/rtl/top_apb_registers.sv
@@ -18,6 +18,7 @@
   input  logic             pixel_busy,   // synchronized from the pixel domain
   input  logic             coef_busy,
   input  logic [31:0]      line_counts,
+  input  logic [15:0]      lost_requests,
 
   output logic             enable,
   output logic [11:0]      src_width,
@@ -46,6 +47,7 @@
   localparam logic [9:0] LINE_COUNTS = 10'd7;
   localparam logic [9:0] COEF_ADDR   = 10'd8;
   localparam logic [9:0] COEF_DATA   = 10'd9;
+  localparam logic [9:0] LOST_REQUESTS = 10'd10;
 
   localparam logic [1:0] SLICE_FIRST  = 2'd0;
   localparam logic [1:0] SLICE_WIDTH  = 2'd1;
@@ -70,7 +72,7 @@
 
   // DECODE
   assign word        = apb_paddr[11:2];
-  assign common_hit  = word <= COEF_DATA;
+  assign common_hit  = word <= LOST_REQUESTS;
   assign slice_hit   = apb_paddr[11:8] == 4'd0 && apb_paddr[7:4] >= 4'd4 && apb_paddr[7:4] <= 4'd11
                        && apb_paddr[3:2] != 2'd3;
   assign slice_index = 3'(apb_paddr[7:4] - 4'd4);
@@ -78,8 +80,8 @@
 
   assign locked = enable || holdoff != 3'd0 || pixel_busy;
 
-  assign read_only_target = common_hit && (word == STATUS || word == LINE_COUNTS);
-  assign locked_target    = slice_hit || (common_hit && word != CONTROL && word != STATUS && word != LINE_COUNTS);
+  assign read_only_target = common_hit && (word == STATUS || word == LINE_COUNTS || word == LOST_REQUESTS);
+  assign locked_target    = slice_hit || (common_hit && word != CONTROL && !read_only_target);
 
   always_comb begin
     error = !(common_hit || slice_hit);
@@ -117,6 +119,7 @@
         VSTART:      read_value[27:0]  = vstart;
         LINE_COUNTS: read_value        = line_counts;
         COEF_ADDR:   read_value[9:0]   = {coef_lane, coef_address};
+        LOST_REQUESTS: read_value[15:0] = lost_requests;
         default:     read_value        = '0;
       endcase
     end
diff -ruN a/rtl/top_sequencer.sv b/rtl/top_sequencer.sv
--- a/rtl/top_sequencer.sv
+++ b/rtl/top_sequencer.sv
@@ -26,6 +26,7 @@
   output logic                           frame_finished,
   output logic                           burst_idle,
   output logic                           underrun,
+  output logic                           lost,
 
   output logic                           seq_start,
   output logic                           seq_sof,
@@ -280,12 +281,14 @@
       seq_rotate   <= 1'b0;
       fill_release <= 1'b0;
       underrun     <= 1'b0;
+      lost         <= 1'b0;
     end else begin
       seq_start    <= start;
       seq_sof      <= start && first_line;
       seq_rotate   <= take;
       fill_release <= take || discard;
       underrun     <= start && !queue_empty;
+      lost         <= plain_due && !frame_due && frame_active && lines_available && queue_full;
     end
   end
 
diff -ruN a/rtl/top_status_transfer.sv b/rtl/top_status_transfer.sv
--- a/rtl/top_status_transfer.sv
+++ b/rtl/top_status_transfer.sv
@@ -5,12 +5,14 @@
   input  logic        clear,         // scaler armed
   input  logic        underrun,
   input  logic [1:0]  line_errors,
+  input  logic        lost,          // line request refused by a full queue
   input  logic        running,
   input  logic        busy,
 
   input  logic        clk_apb,
   input  logic        apb_reset_n,
   output logic [31:0] line_counts,   // {errors, underruns}
+  output logic [15:0] lost_requests,
   output logic        running_sync,
   output logic        busy_sync
 );
@@ -19,10 +21,11 @@
 
   logic [15:0] underrun_count;
   logic [15:0] error_count;
+  logic [15:0] lost_count;
   logic [16:0] error_sum;
   logic [4:0]  guard_count;
   logic        guard_done;
-  logic [31:0] hold;
+  logic [47:0] hold;
   logic        request;
   logic        request_sync;
   logic        acknowledge;
@@ -35,11 +38,15 @@
     if (!pixel_reset_n || clear) begin
       underrun_count <= '0;
       error_count    <= '0;
+      lost_count     <= '0;
     end else begin
       if (underrun && underrun_count != 16'hffff) begin
         underrun_count <= underrun_count + 16'd1;
       end
       error_count <= error_sum[16] ? 16'hffff : error_sum[15:0];
+      if (lost && lost_count != 16'hffff) begin
+        lost_count <= lost_count + 16'd1;
+      end
     end
   end
 
@@ -59,7 +66,7 @@
 
   always_ff @(posedge clk_pix) begin
     if (!request && !acknowledge_sync && guard_done) begin
-      hold <= {error_count, underrun_count};
+      hold <= {lost_count, error_count, underrun_count};
     end
   end
 
@@ -86,12 +93,13 @@
 
   always_ff @(posedge clk_apb) begin
     if (!apb_reset_n) begin
-      acknowledge <= 1'b0;
-      line_counts <= '0;
+      acknowledge   <= 1'b0;
+      line_counts   <= '0;
+      lost_requests <= '0;
     end else begin
       acknowledge <= request_sync;
       if (request_sync && !acknowledge) begin
-        line_counts <= hold;
+        {lost_requests, line_counts} <= hold;
       end
     end
   end
diff -ruN a/tb/guillemot_bench_pkg.sv b/tb/guillemot_bench_pkg.sv
--- a/tb/guillemot_bench_pkg.sv
+++ b/tb/guillemot_bench_pkg.sv
@@ -72,6 +72,7 @@
     } planned_t;
 
     planned_t       request_plan [$];
+    longint         line_request_edge = -1000000;   // edge that sampled the last line request
 
     // A reset that falls within 10 ps of a rising edge has no defined first edge, so its latency is not judged.
     function automatic bit clean_fall(real since_fall, real period);
@@ -179,6 +180,13 @@
       if (s_line_req) panel.request(pixel_edge, s_frame_req);
     endfunction
 
+    // Every line request that the bench drives passes here, so a frame request that breaks the panel gap stops the run.
+    function automatic void note_request(longint sampled, bit frame);
+      if (frame && sampled - line_request_edge < FRAME_GAP)
+        fail($sformatf("bench: frame request at cycle %0d, %0d cycles after a line request", sampled, sampled - line_request_edge));
+      line_request_edge = sampled;
+    endfunction
+
     function automatic void pixel_drive();
       int kind;
       if (source_taken) begin
@@ -201,6 +209,7 @@
       vif.pix_frame_req = 1'b0;
       if (request_plan.size() > 0 && request_plan[0].when <= pixel_edge + 1) begin
         kind = request_plan.pop_front().kind;
+        if (kind != REQUEST_FRAME_ONLY) note_request(pixel_edge + 1, kind == REQUEST_FRAME);
         vif.pix_line_req = (kind != REQUEST_FRAME_ONLY);
         vif.pix_frame_req = (kind != REQUEST_LINE);
       end
@@ -562,6 +571,7 @@
         wait_pixel(32);
       end
       reg_expect(LINE_COUNTS, {16'(source.errors), 16'(panel.underruns)});
+      reg_expect(LOST_REQUESTS, 32'(panel.requests.lost));
     endtask
 
     function void step(string name);
@@ -747,7 +757,7 @@
         if (register_access(12'(offset), mask) != ACCESS_NONE) reg_expect(12'(offset), '0);
 
       step("unmapped and read-only offsets");
-      unmapped = '{'h028, 'h02C, 'h030, 'h034, 'h038, 'h03C, 'h04C, 'h05C, 'h0BC, 'h0C0, 'h0C4, 'h100, 'h7F0, 'hFFC};
+      unmapped = '{'h02C, 'h030, 'h034, 'h038, 'h03C, 'h04C, 'h05C, 'h0BC, 'h0C0, 'h0C4, 'h100, 'h7F0, 'hFFC};
       foreach (unmapped[n]) begin
         apb_transfer(0, 12'(unmapped[n]), '0, data, refused);
         if (!refused) fail($sformatf("read of unmapped offset %h without pslverr", unmapped[n]));
@@ -755,6 +765,7 @@
       end
       reg_write(STATUS, 32'hFFFF_FFFF, 1);
       reg_write(LINE_COUNTS, 32'hFFFF_FFFF, 1);
+      reg_write(LOST_REQUESTS, 32'hFFFF_FFFF, 1);
 
       step("field patterns");
       pattern = '{32'hFFFF_FFFF, 32'h5A5A_A5A5, 32'hA5A5_5A5A};
@@ -822,6 +833,7 @@
       wait_apb(6);
       reg_expect(STATUS, STATUS_LOCKED);
       reg_expect(LINE_COUNTS, '0);
+      reg_expect(LOST_REQUESTS, '0);
       reg_write(COEF_DATA, 32'h4444_4444, 1);
       reg_write(COEF_ADDR, 32'h0, 1);
       reg_write(HSTEP, 32'h4, 1);
@@ -1028,6 +1040,7 @@
       @(posedge vif.clk_pix);
       #(period_ns / 4.0 + 0.011);
       vif.rst_pix_n = 1'b1;
+      note_request(pixel_edge + 1, 1);
       vif.pix_line_req = 1'b1;
       vif.pix_frame_req = 1'b1;
       if (!source_presenting) begin
@@ -1534,6 +1547,236 @@
       stop_scaler();
     endtask
 
+    // Line requests every second cycle until the given number more are lost. The plan is then dropped, and the
+    // requests already sampled fall due.
+    task automatic flood_requests(int count);
+      int     target;
+      longint next;
+      target = panel.lost + count;
+      next = pixel_edge + 8;
+      while (panel.lost < target) begin
+        if (request_plan.size() < 64) begin
+          plan_lines(next, 64, 2);
+          next += 128;
+        end
+        wait_pixel(16);
+      end
+      request_plan.delete();
+      wait_pixel(REQUEST_LATENCY + 8);
+    endtask
+
+    // Fills the queue in a burst and sends a frame request due 1600 cycles into it, before the next burst can start.
+    // Line requests fall due at the given offsets from the frame request, after the fill.
+    task automatic abandon_queue(int offsets [$], int lost_expected);
+      longint frame_due;
+      int     lost;
+
+      wait_waiting_line();
+
+      // a burst that leaves room for the fill ahead of the frame request
+      if (panel.requests.waiting.size() == 0) begin
+        plan_request(pixel_edge + 4, REQUEST_LINE);
+        wait_pixel(REQUEST_LATENCY + 8);
+      end
+      while (!panel.burst || pixel_edge > panel.burst_start + 400) wait_pixel(1);
+      frame_due = panel.burst_start + 1600;
+      lost = panel.requests.lost;
+
+      plan_lines(frame_due - 200 - REQUEST_LATENCY, QUEUE_DEPTH - panel.requests.waiting.size(), 2);
+      foreach (offsets[n]) plan_request(frame_due + offsets[n] - REQUEST_LATENCY, REQUEST_LINE);
+      plan_request(frame_due - REQUEST_LATENCY, REQUEST_FRAME);
+      while (!panel.burst || panel.burst_start < frame_due) wait_pixel(4);
+      if (panel.requests.lost != lost + lost_expected)
+        fail($sformatf("bench: %0d requests lost around the frame request, planned %0d", panel.requests.lost - lost, lost_expected));
+    endtask
+
+    // Queues a line behind the running burst and sends a frame request due the given number of cycles after that
+    // line's burst starts. The burst is sent in full when the block decided it before the frame request acted on the
+    // queue, and is abandoned otherwise.
+    task automatic burst_near_frame(int lead);
+      longint start;
+      longint frame_due;
+      bit     sent;
+
+      wait_waiting_line();
+      if (panel.requests.waiting.size() == 0) begin
+        plan_request(pixel_edge + 4, REQUEST_LINE);
+        wait_pixel(REQUEST_LATENCY + 8);
+      end
+      while (!panel.burst || pixel_edge > panel.burst_start + 400) wait_pixel(1);
+      if (panel.requests.waiting.size() == 0) plan_request(pixel_edge + 4, REQUEST_LINE);
+      start = panel.burst_start + LINE_PERIOD;
+      frame_due = start + lead;
+      sent = abandon_cycle(frame_due) > start;
+      plan_request(frame_due - REQUEST_LATENCY, REQUEST_FRAME);
+
+      wait_pixel(int'(start - pixel_edge) + 4);
+      if (panel.burst != sent || (sent && panel.burst_start != start))
+        fail($sformatf("bench: burst due at cycle %0d, %0d cycles before the frame request, sent %0d, planned %0d", start,
+                       lead, panel.burst, sent));
+      while (!panel.burst || panel.burst_start < frame_due) wait_pixel(4);
+    endtask
+
+    // Ends the pixel reset just after a clk_apb edge, so that a read completes on the given clk_apb edge (1 or 2)
+    // after rst_pix_n rises.
+    task automatic read_at_pixel_release(logic [11:0] address, int apb_cycle, output logic [31:0] data);
+      bit  error;
+      real released;
+      apb_next_drive = -1.0;
+      fork
+        begin
+          repeat (3 - apb_cycle) @(posedge vif.clk_apb);
+          @(posedge vif.clk_pix);
+          #(period_ns / 4.0);
+          vif.rst_pix_n = 1'b1;
+          released = $realtime;
+        end
+      join_none
+      apb_transfer(0, address, '0, data, error);
+      if (error) fail($sformatf("read of %h at %0.3f ns got pslverr", address, $realtime));
+      if (vif.rst_pix_n !== 1'b1 || apb_done_time - released <= (apb_cycle - 1) * apb_period_ns
+          || apb_done_time - released > apb_cycle * apb_period_ns)
+        fail($sformatf("bench: read of %h completed at %0.3f ns, not in clk_apb cycle %0d after the pixel reset", address,
+                       apb_done_time, apb_cycle));
+    endtask
+
+    // Pixel reset in a burst with counts to hold, and a read of one count register in the given clk_apb cycle after
+    // the reset ends.
+    task automatic counts_held_through_reset(logic [11:0] address, int apb_cycle);
+      logic [31:0] counts;
+      logic [31:0] lost;
+      logic [31:0] held;
+      logic [31:0] data;
+
+      counts = {16'(source.errors), 16'(panel.underruns)};
+      lost = 32'(panel.requests.lost);
+      held = (address == LOST_REQUESTS) ? lost : counts;
+      if (held == '0) fail($sformatf("bench: no count to hold in %h", address));
+      @(posedge vif.clk_pix);
+      #(period_ns / 3.0);
+      vif.rst_pix_n = 1'b0;
+      source_flush();
+      wait_apb(2);
+      reg_expect(LOST_REQUESTS, lost);
+      reg_expect(LINE_COUNTS, counts);
+      read_at_pixel_release(address, apb_cycle, data);
+      if (data !== held)
+        fail($sformatf("%h read as %h in clk_apb cycle %0d after the pixel reset, expected %h", address, data, apb_cycle,
+                       held));
+      wait_apb(COUNT_CYCLES);
+      reg_expect(LOST_REQUESTS, '0);
+      reg_expect(LINE_COUNTS, '0);
+    endtask
+
+    task automatic test_lost();
+      config_t     cfg;
+      config_t     short_frame;
+      coef_table_t kernels;
+      int          words [$];
+      longint      next_start;
+      int          discarded;
+      int          done;
+      logic [11:0] held_registers [2];
+
+      // Two source lines serve every output line, since lines past them repeat the last one.
+      cfg = model_setup::mode(960, 2, 2);
+      cfg.out_height = 1000;
+      write_config(cfg);
+      model_setup::standard(kernels);
+      used_words(2, words);
+      load_words(kernels, words);
+      enable_scaler();
+      send_frame(IMAGE_COLUMNS, seed, cfg);
+      send_frame(IMAGE_COLUMNS, seed, cfg);
+
+      // The last request falls due in the cycle in which the second burst starts, and is still lost.
+      step("queue overfilled in a burst");
+      run_frame(1, LINE_WORDS);
+      wait_burst();
+      next_start = panel.burst_start + LINE_PERIOD;
+      plan_lines(next_start - REQUEST_LATENCY - 2 * (QUEUE_DEPTH + 4), QUEUE_DEPTH + 5, 2);
+      wait_pixel(int'(next_start - pixel_edge) + 4);
+      if (panel.requests.lost != 5 || panel.burst_start != next_start)
+        fail($sformatf("bench: %0d requests lost, second burst at cycle %0d", panel.requests.lost, panel.burst_start));
+      check_counts();
+      reg_write(LOST_REQUESTS, 32'h0, 1);
+      check_counts();
+
+      // The last request comes as close to the frame request as the panel may send it.
+      step("full queue abandoned by a frame request");
+      send_frame(IMAGE_COLUMNS, seed, cfg);
+      abandon_queue('{-FRAME_GAP - 2, -FRAME_GAP}, 2);
+      check_counts();
+
+      // the last burst that is sent in full, then the first that is abandoned
+      step("bursts next to a frame request");
+      send_frame(IMAGE_COLUMNS, seed, cfg);
+      burst_near_frame(FRAME_LEAD - TAKE_LEAD + 1);
+      send_frame(IMAGE_COLUMNS, seed, cfg);
+      burst_near_frame(FRAME_LEAD - TAKE_LEAD);
+      check_counts();
+
+      // Each count register is read in both clk_apb cycles after a reset, and the long first source line gives
+      // LINE_COUNTS a line error to hold as well.
+      step("counts held through a pixel reset");
+      held_registers = '{LOST_REQUESTS, LINE_COUNTS};
+      for (int apb_cycle = 1; apb_cycle <= 2; apb_cycle++)
+        foreach (held_registers[r]) begin
+          if (apb_cycle > 1 || r > 0) begin
+            wait_status(STATUS_RUNNING, STATUS_RUNNING);
+            send_line(IMAGE_COLUMNS, seed, 0, cfg.src_width + 3, 1, 1);
+            send_line(IMAGE_COLUMNS, seed, 1, cfg.src_width, 0, 1);
+            send_frame(IMAGE_COLUMNS, seed, cfg);
+            run_frame(1, LINE_WORDS);
+            wait_burst();
+          end
+          done = panel.lines_done;
+          plan_lines(pixel_edge + 8, QUEUE_DEPTH + 3, 2);
+          while (panel.lines_done < done + 1 || !panel.burst) wait_pixel(16);
+          check_counts();
+          counts_held_through_reset(held_registers[r], apb_cycle);
+        end
+
+      step("count saturated");
+      wait_status(STATUS_RUNNING, STATUS_RUNNING);
+      send_frame(IMAGE_COLUMNS, seed, cfg);
+      send_frame(IMAGE_COLUMNS, seed, cfg);
+      run_frame(1, LINE_WORDS);
+      wait_burst();
+      flood_requests(COUNT_LIMIT - 200);
+      check_counts();
+      flood_requests(300);
+      if (panel.requests.lost != COUNT_LIMIT) fail("bench: the model count is not saturated");
+      check_counts();
+      reg_write(LOST_REQUESTS, 32'h0, 1);
+      flood_requests(1000);
+      check_counts();
+
+      step("count kept while stopped and cleared when armed");
+      stop_scaler();
+      check_counts();
+      short_frame = cfg;
+      short_frame.out_height = QUEUE_DEPTH + 1;
+      write_config(short_frame);
+      check_counts();
+      enable_scaler();
+      check_counts();
+
+      // Line 0 is sent and 15 lines wait, so the frame has all its lines and further requests are not lost.
+      step("requests past the last line of a frame");
+      send_frame(IMAGE_COLUMNS, seed, short_frame);
+      send_frame(IMAGE_COLUMNS, seed, short_frame);
+      run_frame(1, LINE_WORDS);
+      wait_burst();
+      discarded = panel.discarded;
+      plan_lines(pixel_edge + 8, QUEUE_DEPTH + 5, 2);
+      wait_pixel(2 * (QUEUE_DEPTH + 5) + REQUEST_LATENCY + 16);
+      if (panel.discarded - discarded != 5) fail($sformatf("bench: %0d requests past the frame", panel.discarded - discarded));
+      check_counts();
+      stop_scaler();
+      check_counts();
+    endtask
+
     // END
     task automatic finish_test();
       wait_quiet();
@@ -1588,6 +1831,7 @@
         "reset_apb": test_reset_apb();
         "reset_both": test_reset_both();
         "stream": test_stream();
+        "lost": test_lost();
         default: fail($sformatf("unknown test %s", test));
       endcase
       finish_test();
diff -ruN a/tb/guillemot_tb_pkg.sv b/tb/guillemot_tb_pkg.sv
--- a/tb/guillemot_tb_pkg.sv
+++ b/tb/guillemot_tb_pkg.sv
@@ -7,15 +7,14 @@
   // PANEL TIMING
   localparam int REQUEST_LATENCY = 64;
   localparam int LINE_PERIOD = 3856;
-  localparam int QUEUE_DEPTH = 15;
 
   // A late line must start within this many cycles of its last source pixel. The interface gives no figure
   // for "as soon as", so the bound covers the fill path, the sequencer and the 64-cycle output latency.
   localparam int READY_MARGIN = 128;
 
-  // A frame request takes or discards the waiting fill line, or stops the scaler, from this many cycles before it
-  // is due. The sequencer acts 16 cycles ahead of its own due, which leads the port by the 24-cycle output path.
-  localparam int FRAME_LEAD = 40;
+  // The panel leaves at least this many cycles between a line request and a following frame request. Lines and counts
+  // are not specified after a shorter gap, so the bench never drives one.
+  localparam int FRAME_GAP = 40;
 
   // RESETS
   localparam int PIX_RESET_CYCLES = 16;
@@ -36,6 +35,7 @@
   localparam logic [11:0] LINE_COUNTS = 12'h01C;
   localparam logic [11:0] COEF_ADDR = 12'h020;
   localparam logic [11:0] COEF_DATA = 12'h024;
+  localparam logic [11:0] LOST_REQUESTS = 12'h028;
   localparam logic [11:0] SLICE_FIRST = 12'h040;
   localparam logic [11:0] SLICE_WIDTH = 12'h044;
   localparam logic [11:0] SLICE_HSTART = 12'h048;
@@ -97,6 +97,10 @@
         mask = 32'hFFFF_FFFF;
         return ACCESS_WO;
       end
+      LOST_REQUESTS: begin
+        mask = 32'h0000_FFFF;
+        return ACCESS_RO;
+      end
       default: begin
         if (word >= SLICE_FIRST && word < SLICE_FIRST + 16 * SLICES) begin
           case (word[3:0])
@@ -428,9 +432,9 @@
     longint         armed_cycle;
 
     request_t       delayed [$];
-    request_t       waiting [$];
+    request_queue   requests;
     int             frame_y;
-    int             lost;
+    int             lost;                // every lost request, also past the count's limit
     int             discarded;
 
     bit             burst;
@@ -477,6 +481,7 @@
       stop_at_frame_end = 0;
       stopped_cycle = 0;
       armed_cycle = 0;
+      requests = new();
       frame_y = 0;
       lost = 0;
       discarded = 0;
@@ -506,7 +511,7 @@
       state = SCALER_STOPPED;
       stop_at_frame_end = 0;
       delayed.delete();
-      waiting.delete();
+      requests.clear();
       burst = 0;
       previous = 0;
       underruns = 0;
@@ -522,7 +527,7 @@
       armed_cycle = cycle;
       underruns = 0;
       counts_changed = cycle;
-      waiting.delete();
+      requests.clear();
       source.arm(cfg, cycle);
     endfunction
 
@@ -530,7 +535,7 @@
       state = SCALER_STOPPED;
       stop_at_frame_end = 0;
       stopped_cycle = cycle;
-      waiting.delete();
+      requests.abandon();
       source.stop();
     endfunction
 
@@ -544,8 +549,7 @@
     function void start_frame(request_t r, longint cycle);
       state = SCALER_RUNNING;
       stop_at_frame_end = 0;
-      waiting.delete();
-      waiting.push_back(r);
+      requests.frame_start(r.due, cfg.out_height);
       frame_y = 0;
       frames_started++;
       source.frame_start(cycle);
@@ -564,13 +568,20 @@
             start_frame(r, cycle);
           end
           else if (r.frame) begin
-            waiting.delete();
+            requests.abandon();
             if (burst) stop_at_frame_end = 1;
             else stop(cycle);
           end
-          else if (!stop_at_frame_end || frame_y < cfg.out_height) begin
-            if (waiting.size() >= QUEUE_DEPTH) lost++;
-            else waiting.push_back(r);
+          else begin
+            case (requests.take(r.due))
+              REQUEST_LOST: begin
+                lost++;
+                counts_changed = cycle;
+              end
+              REQUEST_PAST_FRAME: discarded++;
+              default: begin
+              end
+            endcase
           end
         end
       endcase
@@ -680,11 +691,11 @@
       if (valid === 1'b0 && data !== '0) fail($sformatf("pix_data %h without pix_valid at cycle %0d", data, cycle));
     endfunction
 
-    function void start_window(request_t head, output longint low, output longint high, output bit ready);
+    function void start_window(longint due, output longint low, output longint high, output bit ready);
       int     newest;
       longint base;
       longint present;
-      base = head.due;
+      base = due;
       if (previous && previous_start + LINE_PERIOD > base) base = previous_start + LINE_PERIOD;
       newest = model.newest_needed(frame_y);
       ready = (source.held >= newest);
@@ -698,13 +709,32 @@
       high = (present - 1 + READY_MARGIN <= base) ? base : (present - 1 + READY_MARGIN > base) ? present - 1 + READY_MARGIN : base;
     endfunction
 
+    // the oldest request, once its source lines are in, starts by the end of its window
+    function void check_started(longint cycle);
+      longint low;
+      longint high;
+      bit     ready;
+      if (requests.waiting.size() == 0) return;
+      start_window(requests.waiting[0], low, high, ready);
+      if (ready && cycle > high)
+        fail($sformatf("line %0d not started by cycle %0d (due %0d, source line %0d complete at %0d)", frame_y, high,
+                       requests.waiting[0], model.newest_needed(frame_y), source.stored_cycle[model.newest_needed(frame_y)]));
+    endfunction
+
     function void cycle(longint cycle, logic valid, logic [79:0] data, logic sof, logic eol);
       longint low;
       longint high;
       bit     ready;
-      request_t head;
+      longint due;
 
       model.cfg = cfg;
+
+      // queue order in one cycle: frame request, requests taken, burst decided
+      foreach (delayed[n])
+        if (delayed[n].frame && abandon_cycle(delayed[n].due) == cycle) begin
+          if (!burst) check_started(cycle);
+          requests.abandon();
+        end
       while (delayed.size() > 0 && delayed[0].due <= cycle) fall_due(delayed.pop_front(), cycle);
 
       source.release_cycle = longint'(64'h7fff_ffff_ffff_ffff);
@@ -730,20 +760,14 @@
         return;
       end
 
-      // drop requests for lines past the end of the frame
-      while (waiting.size() > 0 && !waiting[0].frame && frame_y >= cfg.out_height) begin
-        void'(waiting.pop_front());
-        discarded++;
-      end
-
       if (valid === 1'b1) begin
-        if (waiting.size() == 0) fail($sformatf("pix_valid at cycle %0d with no line requested", cycle));
-        head = waiting[0];
-        start_window(head, low, high, ready);
+        if (requests.waiting.size() == 0) fail($sformatf("pix_valid at cycle %0d with no line requested", cycle));
+        due = requests.waiting[0];
+        start_window(due, low, high, ready);
         if (!ready) fail($sformatf("line %0d started at cycle %0d before source line %0d was complete", frame_y, cycle, model.newest_needed(frame_y)));
-        if (cycle < low) fail($sformatf("line %0d started at cycle %0d, %0d cycles early (due %0d)", frame_y, cycle, low - cycle, head.due));
-        if (cycle > high) fail($sformatf("line %0d started at cycle %0d, %0d cycles late (due %0d)", frame_y, cycle, cycle - high, head.due));
-        void'(waiting.pop_front());
+        if (cycle < low) fail($sformatf("line %0d started at cycle %0d, %0d cycles early (due %0d)", frame_y, cycle, low - cycle, due));
+        if (cycle > high) fail($sformatf("line %0d started at cycle %0d, %0d cycles late (due %0d)", frame_y, cycle, cycle - high, due));
+        void'(requests.decide());
         burst = 1;
         burst_start = cycle;
         burst_y = frame_y;
@@ -751,7 +775,7 @@
         word = 0;
         previous = 1;
         previous_start = cycle;
-        if (cycle > head.due) begin
+        if (cycle > due) begin
           underruns++;
           late_lines++;
           counts_changed = cycle;
@@ -768,16 +792,11 @@
 
       if (sof !== 1'b0 || eol !== 1'b0) fail($sformatf("pix_sof or pix_eol high without pix_valid at cycle %0d", cycle));
       if (valid !== 1'b0) fail($sformatf("pix_valid unknown at cycle %0d", cycle));
-      if (waiting.size() > 0) begin
-        start_window(waiting[0], low, high, ready);
-        if (ready && cycle > high)
-          fail($sformatf("line %0d not started by cycle %0d (due %0d, source line %0d complete at %0d)", frame_y, high,
-                         waiting[0].due, model.newest_needed(frame_y), source.stored_cycle[model.newest_needed(frame_y)]));
-      end
+      check_started(cycle);
     endfunction
 
     function bit idle();
-      return !burst && waiting.size() == 0 && delayed.size() == 0;
+      return !burst && requests.waiting.size() == 0 && delayed.size() == 0;
     endfunction
   endclass
 
