`timescale 1ns / 1ps

package guillemot_bench_pkg;

  import guillemot_model_pkg::*;
  import guillemot_tb_pkg::*;

  class guillemot_bench;

    // Enable changes reach the pixel domain through a synchronizer. Requests that fall due within this
    // time of a change, or within the 64-cycle latency before it, have no defined outcome and are kept clear of.
    localparam real ENABLE_SETTLE_NS = 40.0;
    localparam int  ARM_SETTLE_CYCLES = 24;

    // The interface gives no time from the last word of a frame to the stop, so src_ready is judged only after
    // this many cycles.
    localparam int  STOP_SETTLE_CYCLES = 512;

    // The pixel domain reports a finished lane through a synchronizer, so STATUS.locked may trail coef_busy.
    localparam int  LOCK_LAG_CYCLES = 4;

    localparam int REQUEST_LINE = 0;
    localparam int REQUEST_FRAME = 1;
    localparam int REQUEST_FRAME_ONLY = 2;

    virtual guillemot_tb_if vif;
    real    period_ns = 0.889;
    real    apb_period_ns = 10.0;

    // BENCH STATE
    guillemot_model model;
    source_tracker  source;
    panel_checker   panel;
    prng            random;
    int             seed = 1;
    string          test = "";

    register_view   regs;

    // PIXEL DOMAIN
    longint         pixel_edge = 0;
    int             pix_low_edges = 0;
    int             pix_previous_low = 0;
    int             pix_high_edges = 0;
    bit             pix_seen_reset = 0;
    real            pix_fall_time = -1.0e9;
    bit             pix_fall_clean = 0;       // the last reset fell between two rising edges
    bit             pix_released = 0;         // rst_pix_n high at the last rising edge, after a reset
    longint         arm_edge = 0;
    longint         judge_ready_edge = 0;

    logic           s_src_valid = 1'b0;
    logic           s_src_ready = 1'b0;
    logic           s_line_req = 1'b0;
    logic           s_frame_req = 1'b0;
    logic           s_pix_valid = 1'b0;
    logic [79:0]    s_pix_data = '0;
    logic           s_pix_sof = 1'b0;
    logic           s_pix_eol = 1'b0;
    beat_t          s_beat;

    beat_t          source_beats [$];
    bit             source_presenting = 0;
    int             source_idle_done = 0;
    bit             source_hold = 0;
    bit             source_taken = 0;
    longint         source_taken_total = 0;

    typedef struct {
      longint when;
      int     kind;
    } planned_t;

    planned_t       request_plan [$];

    // A reset that falls within 10 ps of a rising edge has no defined first edge, so its latency is not judged.
    function automatic bit clean_fall(real since_fall, real period);
      return since_fall > 0.010 && since_fall < period - 0.010;
    endfunction

    task reset_watch();
      fork
        forever begin
          @(negedge vif.rst_pix_n);
          pix_fall_time = $realtime;
        end
        forever begin
          @(negedge vif.rst_apb_n);
          apb_fall_time = $realtime;
        end
      join
    endtask

    function automatic void pixel_reset_seen();
      pix_seen_reset = 1;
      panel.pixel_reset();
      panel.enable = 0;
      panel.counts_changed = pixel_edge;
      source.errors = 0;
      source.errors_changed = pixel_edge;
      if (!regs.coef_manual) begin
        model.coef_reset();
        if ($realtime - regs.coef_accept_time < (COEF_BUSY_CYCLES + 2) * apb_period_ns)
          fail("bench: pixel reset while a coefficient lane may be in flight");
      end
    endfunction

    function automatic void apply_enable();
      if (regs.enable == panel.enable || $realtime - regs.enable_time < ENABLE_SETTLE_NS) return;
      panel.enable = regs.enable;
      if (regs.enable && panel.state == SCALER_STOPPED) panel.arm(regs.current(), pixel_edge);
    endfunction

    function automatic void pixel_edge_step();
      bit  rst_now;
      bit  quiet;
      bit  blocked;
      real due_time;

      pixel_edge++;
      rst_now = vif.rst_pix_n;

      if (!rst_now) begin
        if (pix_low_edges == 0) begin
          pix_fall_clean = pix_high_edges > 0 && clean_fall($realtime - pix_fall_time, period_ns);
          pixel_reset_seen();
        end
        pix_low_edges++;
        pix_high_edges = 0;
        if (pix_fall_clean && pix_low_edges > 2 && s_src_ready !== 1'b0)
          fail($sformatf("src_ready high after the second rising edge of clk_pix in the pixel reset, at pixel edge %0d", pixel_edge - 1));
      end
      else begin
        pix_high_edges++;
        if (pix_seen_reset && pix_high_edges == SRC_HOLD_CYCLES + 1) begin
          arm_edge = pixel_edge + ARM_SETTLE_CYCLES;
          if (judge_ready_edge < arm_edge + 16) judge_ready_edge = arm_edge + 16;
        end
      end

      // The reset has acted after its minimum length, and no transfer is taken for 8 cycles after it.
      quiet = (pix_previous_low >= PIX_RESET_CYCLES) || (rst_now && pix_seen_reset && pix_high_edges <= SRC_HOLD_CYCLES);
      blocked = !rst_now || (pix_seen_reset && pix_high_edges <= SRC_HOLD_CYCLES);
      pix_previous_low = rst_now ? 0 : pix_low_edges;
      if (rst_now) pix_low_edges = 0;

      if (quiet && s_src_ready !== 1'b0) fail($sformatf("src_ready high at pixel edge %0d, inside or 8 cycles after the pixel reset", pixel_edge));
      if (quiet && s_pix_valid !== 1'b0) fail($sformatf("pix_valid high at cycle %0d during the pixel reset", pixel_edge - 1));

      // pix_data is judged from the first rising edge after the reset, so this stands ahead of the blocked return.
      if (pix_released) panel.idle_data(pixel_edge - 1, s_pix_valid, s_pix_data);
      pix_released = rst_now && pix_seen_reset;

      if (blocked) begin
        if (s_src_valid && s_src_ready) source_taken = 1;
        return;
      end

      // after a pixel reset the scaler arms again once enable is seen
      if (pixel_edge >= arm_edge) apply_enable();

      // while stopped, every source pixel is taken
      if (panel.state == SCALER_STOPPED && !regs.enable && !panel.enable && pixel_edge > judge_ready_edge
          && pixel_edge > panel.stopped_cycle + STOP_SETTLE_CYCLES && s_src_ready !== 1'b1)
        fail($sformatf("src_ready low at pixel edge %0d, %0d cycles after the scaler stopped", pixel_edge, pixel_edge - panel.stopped_cycle));

      if (panel.delayed.size() > 0 && panel.delayed[0].due == pixel_edge - 1) begin
        due_time = $realtime - period_ns;
        if (regs.enable_time > due_time - (REQUEST_LATENCY + 8) * period_ns - ENABLE_SETTLE_NS && regs.enable_time <= due_time)
          fail($sformatf("bench: request due at cycle %0d too close to an enable change", pixel_edge - 1));
      end

      panel.cycle(pixel_edge - 1, s_pix_valid, s_pix_data, s_pix_sof, s_pix_eol);

      if (s_src_valid && s_src_ready) begin
        source.take(s_beat, pixel_edge);
        source_taken = 1;
      end
      if (s_line_req) panel.request(pixel_edge, s_frame_req);
    endfunction

    function automatic void pixel_drive();
      int kind;
      if (source_taken) begin
        void'(source_beats.pop_front());
        source_taken_total++;
        source_presenting = 0;
        source_idle_done = 0;
        source_taken = 0;
      end
      if (!source_presenting && source_beats.size() > 0 && !source_hold) begin
        if (source_idle_done < source_beats[0].idle) source_idle_done++;
        else source_presenting = 1;
      end
      vif.src_valid = source_presenting;
      vif.src_data = source_presenting ? source_beats[0].data : '0;
      vif.src_sof = source_presenting && source_beats[0].sof;
      vif.src_eol = source_presenting && source_beats[0].eol;

      vif.pix_line_req = 1'b0;
      vif.pix_frame_req = 1'b0;
      if (request_plan.size() > 0 && request_plan[0].when <= pixel_edge + 1) begin
        kind = request_plan.pop_front().kind;
        vif.pix_line_req = (kind != REQUEST_FRAME_ONLY);
        vif.pix_frame_req = (kind != REQUEST_LINE);
      end
    endfunction

    function automatic void pixel_sample();
      s_src_valid = vif.src_valid;
      s_src_ready = vif.src_ready;
      s_line_req = vif.pix_line_req;
      s_frame_req = vif.pix_frame_req;
      s_pix_valid = vif.pix_valid;
      s_pix_data = vif.pix_data;
      s_pix_sof = vif.pix_sof;
      s_pix_eol = vif.pix_eol;
      if (source_presenting) s_beat = source_beats[0];
    endfunction

    // Inputs are driven a quarter period after the rising edge and everything is sampled at the falling edge,
    // so the bench sees exactly what the next rising edge takes.
    task pixel_loop();
      forever begin
        @(posedge vif.clk_pix);
        pixel_edge_step();
        #(period_ns / 4.0);
        pixel_drive();
        @(negedge vif.clk_pix);
        pixel_sample();
      end
    endtask

    // APB DOMAIN
    longint apb_edge = 0;
    int     apb_low_edges = 0;
    int     apb_previous_low = 0;
    int     apb_high_edges = 0;
    bit     apb_seen_reset = 0;
    real    apb_fall_time = -1.0e9;
    bit     apb_fall_clean = 0;
    logic   s_pready = 1'b0;
    real    apb_next_drive = -1.0;
    real    apb_done_time = 0.0;

    function automatic void apb_reset_seen();
      apb_seen_reset = 1;
      regs.reset($realtime);
    endfunction

    function automatic void apb_edge_step();
      bit rst_now;
      bit quiet;
      apb_edge++;
      rst_now = vif.rst_apb_n;
      if (!rst_now) begin
        if (apb_low_edges == 0) begin
          apb_fall_clean = apb_high_edges > 0 && clean_fall($realtime - apb_fall_time, apb_period_ns);
          apb_reset_seen();
        end
        apb_low_edges++;
        apb_high_edges = 0;
        if (apb_fall_clean && apb_low_edges > 1 && s_pready !== 1'b0)
          fail($sformatf("apb_pready high after the first rising edge of clk_apb in the APB reset, at APB edge %0d", apb_edge - 1));
      end
      else begin
        apb_high_edges++;
      end
      quiet = (apb_previous_low >= APB_RESET_CYCLES) || (rst_now && apb_seen_reset && apb_high_edges <= APB_HOLD_CYCLES);
      apb_previous_low = rst_now ? 0 : apb_low_edges;
      if (rst_now) apb_low_edges = 0;
      if (quiet && s_pready !== 1'b0) fail($sformatf("apb_pready high at APB edge %0d, inside or 3 cycles after the APB reset", apb_edge));
    endfunction

    task apb_loop();
      forever begin
        @(posedge vif.clk_apb);
        apb_edge_step();
        @(negedge vif.clk_apb);
        s_pready = vif.apb_pready;
      end
    endtask

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit error);
      int waited;

      // setup, back to back with the previous transfer where possible
      if ($realtime != apb_next_drive) begin
        @(posedge vif.clk_apb);
        #(apb_period_ns / 4.0);
      end
      vif.apb_psel = 1'b1;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite = write;
      vif.apb_paddr = address;
      vif.apb_pwdata = data;

      // access
      @(posedge vif.clk_apb);
      #(apb_period_ns / 4.0);
      vif.apb_penable = 1'b1;
      waited = 0;
      @(negedge vif.clk_apb);
      while (vif.apb_pready !== 1'b1) begin
        waited++;
        if (waited > 400) fail($sformatf("APB transfer to %h never completed", address));
        @(negedge vif.clk_apb);
      end
      read_data = vif.apb_prdata;
      error = vif.apb_pslverr;
      @(posedge vif.clk_apb);
      apb_done_time = $realtime;
      #(apb_period_ns / 4.0);
      vif.apb_psel = 1'b0;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite = 1'b0;
      apb_next_drive = $realtime;
    endtask

    task automatic reg_write(logic [11:0] address, logic [31:0] data, bit refused = 0);
      logic [31:0] read_data;
      bit          error;
      apb_transfer(1, address, data, read_data, error);
      if (error != refused)
        fail($sformatf("write of %h to %h at %0.3f ns: pslverr %0d, expected %0d", data, address, $realtime, error, refused));
      if (!error) regs.write(address, data, apb_done_time);
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] data);
      bit error;
      apb_transfer(0, address, '0, data, error);
      if (error) fail($sformatf("read of %h at %0.3f ns got pslverr", address, $realtime));
    endtask

    task automatic reg_expect(logic [11:0] address, logic [31:0] value);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== value) fail($sformatf("read of %h at %0.3f ns: expected %h, got %h", address, $realtime, value, data));
    endtask

    task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit = 600);
      logic [31:0] status;
      for (int i = 0; i < limit; i++) begin
        reg_read(STATUS, status);
        if ((status & mask) == value) return;
      end
      fail($sformatf("STATUS stayed %h while waiting for %h under mask %h", status, value, mask));
    endtask

    // A refused COEF_DATA write is tried again, which is allowed only while coef_busy can still be high.
    task automatic coef_write(logic [31:0] data, output real accepted);
      logic [31:0] read_data;
      bit          error;
      forever begin
        apb_transfer(1, COEF_DATA, data, read_data, error);
        if (!error) break;
        if (apb_done_time - regs.coef_accept_time > (COEF_BUSY_CYCLES + LOCK_LAG_CYCLES) * apb_period_ns)
          fail($sformatf("COEF_DATA refused at %0.3f ns, %0.1f ns after the last accepted write", $realtime, apb_done_time - regs.coef_accept_time));
      end
      regs.write(COEF_DATA, data, apb_done_time);
      accepted = apb_done_time;
    endtask

    // COEF_ADDR is locked while the pixel domain still holds the last lane, so a refusal is taken again for as long
    // as that lane can be in flight.
    task automatic coef_address_write(int address, int lane);
      logic [31:0] read_data;
      bit          error;
      logic [31:0] value;
      value = {22'd0, 2'(lane), 8'(address)};
      forever begin
        apb_transfer(1, COEF_ADDR, value, read_data, error);
        if (!error) break;
        if (apb_done_time - regs.coef_accept_time > (COEF_BUSY_CYCLES + LOCK_LAG_CYCLES) * apb_period_ns)
          fail($sformatf("COEF_ADDR refused at %0.3f ns, %0.1f ns after the last lane", $realtime, apb_done_time - regs.coef_accept_time));
      end
      regs.write(COEF_ADDR, value, apb_done_time);
    endtask

    task automatic coef_lane(int address, int lane, logic [31:0] data);
      real accepted;
      if (model.coef_address != address || model.coef_lane != lane) coef_address_write(address, lane);
      coef_write(data, accepted);
    endtask

    task automatic load_words(coef_table_t kernels, int addresses [$]);
      foreach (addresses[n])
        for (int lane = 0; lane < VTAPS; lane++) coef_lane(addresses[n], lane, lane_data(kernels[addresses[n]], lane));
    endtask

    // table words read at 2x (vertical phases 1 and 3) and at 4x (all four)
    function automatic void used_words(int scale, ref int addresses [$]);
      addresses.delete();
      for (int set = 0; set < 5; set++)
        for (int q = 0; q < 4; q++)
          if (scale == 4 || q % 2 == 1)
            for (int p = 0; p < 8; p++) addresses.push_back(table_address(set, q, p));
    endfunction

    task automatic write_config(config_t cfg);
      wait_status(STATUS_LOCKED | STATUS_COEF_BUSY, 0);
      reg_write(SRC_SIZE, model_setup::field(cfg, 'h008));
      reg_write(OUT_SIZE, model_setup::field(cfg, 'h00C));
      reg_write(HSTEP, model_setup::field(cfg, 'h010));
      reg_write(VSTEP, model_setup::field(cfg, 'h014));
      reg_write(VSTART, model_setup::field(cfg, 'h018));
      for (int k = 0; k < SLICES; k++) begin
        reg_write(SLICE_FIRST + 12'(16 * k), model_setup::field(cfg, 'h40 + 16 * k));
        reg_write(SLICE_WIDTH + 12'(16 * k), model_setup::field(cfg, 'h44 + 16 * k));
        reg_write(SLICE_HSTART + 12'(16 * k), model_setup::field(cfg, 'h48 + 16 * k));
      end
    endtask

    // STIMULUS
    function automatic void send_line(image_t kind, int image_seed, int line, int length, bit sof, bit eol, int idle = 0,
                                      int first = 0);
      beat_t beat;
      for (int c = first; c < first + length; c++) begin
        beat.data = model_setup::pixel(kind, image_seed, line, c);
        beat.sof = sof && c == first;
        beat.eol = eol && c == first + length - 1;
        beat.idle = (idle > 0) ? random.range(0, idle) : 0;
        beat.content = content_id(kind, image_seed, line);
        source_beats.push_back(beat);
      end
    endfunction

    function automatic void send_frame(image_t kind, int image_seed, config_t cfg, int idle = 0);
      for (int l = 0; l < cfg.src_height; l++) send_line(kind, image_seed, l, cfg.src_width, l == 0, 1, idle);
    endfunction

    // drops the pixels not yet offered
    function automatic void source_flush();
      beat_t front;
      if (source_presenting) front = source_beats[0];
      source_beats.delete();
      if (source_presenting) source_beats.push_back(front);
    endfunction

    function automatic void plan_request(longint when, int kind);
      planned_t entry;
      int       n;
      entry.when = when;
      entry.kind = kind;
      n = 0;
      while (n < request_plan.size() && request_plan[n].when <= when) n++;
      request_plan.insert(n, entry);
    endfunction

    function automatic void plan_lines(longint first, int count, int gap);
      for (int n = 0; n < count; n++) plan_request(first + longint'(n) * gap, REQUEST_LINE);
    endfunction

    task automatic wait_pixel(int cycles);
      repeat (cycles) @(posedge vif.clk_pix);
    endtask

    task automatic wait_apb(int cycles);
      repeat (cycles) @(posedge vif.clk_apb);
    endtask

    task automatic wait_lines(int count, int limit = 200000);
      longint start;
      start = pixel_edge;
      while (panel.lines_done < count) begin
        if (pixel_edge - start > limit) fail($sformatf("only %0d of %0d lines after %0d cycles", panel.lines_done, count, limit));
        wait_pixel(16);
      end
    endtask

    task automatic wait_burst();
      while (!panel.burst) wait_pixel(1);
    endtask

    task automatic wait_waiting_line();
      longint start;
      start = pixel_edge;
      while (!source.waiting && !(panel.state == SCALER_ARMED && source.held >= 0)) begin
        if (pixel_edge - start > 100000)
          fail($sformatf("source line 0 never reached the fill bank (scaler state %0d, %0d pixels queued, src_ready %b)",
                         panel.state, source_beats.size(), s_src_ready));
        wait_pixel(8);
      end
    endtask

    task automatic wait_quiet(int limit = 200000);
      longint start;
      start = pixel_edge;
      while (request_plan.size() > 0 || !panel.idle()) begin
        if (pixel_edge - start > limit) fail("requests still open at the end");
        wait_pixel(16);
      end
    endtask

    task automatic wait_source_empty();
      while (source_beats.size() > 0) wait_pixel(16);
    endtask

    // reset pulses, started in the background
    task automatic pulse_pix_reset(real delay_ns, int cycles = PIX_RESET_CYCLES);
      fork
        begin
          #(delay_ns);
          vif.rst_pix_n = 1'b0;
          #(cycles * period_ns + 0.002);
          vif.rst_pix_n = 1'b1;
        end
      join_none
    endtask

    task automatic pulse_apb_reset(real delay_ns, int cycles = APB_RESET_CYCLES);
      fork
        begin
          #(delay_ns);
          vif.rst_apb_n = 1'b0;
          #(cycles * apb_period_ns + 0.002);
          vif.rst_apb_n = 1'b1;
        end
      join_none
    endtask

    // Each reset falls a fraction of a period after a rising edge, and the edge steps check its latency. src_ready
    // must be high when the pixel reset falls, or the check would pass whatever the design does.
    task automatic timed_pix_reset(real fraction);
      longint start;
      start = pixel_edge;
      while (s_src_ready !== 1'b1) begin
        if (pixel_edge - start > 20000) fail("bench: src_ready stayed low before a timed pixel reset");
        wait_pixel(1);
      end
      @(posedge vif.clk_pix);
      #(fraction * period_ns);
      if (vif.src_ready !== 1'b1) fail("bench: src_ready fell just before a timed pixel reset");
      vif.rst_pix_n = 1'b0;
      #(PIX_RESET_CYCLES * period_ns + 0.002);
      vif.rst_pix_n = 1'b1;
      wait_resets_done();
      if (!pix_fall_clean) fail("bench: the timed pixel reset was not placed between rising edges");
    endtask

    task automatic timed_apb_reset(real fraction);
      wait_apb(2);
      #(fraction * apb_period_ns);
      if (vif.apb_pready !== 1'b1) fail("bench: apb_pready low before a timed APB reset");
      vif.rst_apb_n = 1'b0;
      #(APB_RESET_CYCLES * apb_period_ns + 0.002);
      vif.rst_apb_n = 1'b1;
      apb_next_drive = -1.0;
      wait_resets_done();
      if (!apb_fall_clean) fail("bench: the timed APB reset was not placed between rising edges");
    endtask

    // CHECKS
    task automatic check_counts();
      longint changed;
      int      apb_cycles_in_pixels;
      apb_cycles_in_pixels = int'((COUNT_CYCLES + 4) * apb_period_ns / period_ns);
      forever begin
        changed = (panel.counts_changed > source.errors_changed) ? panel.counts_changed : source.errors_changed;
        if (pixel_edge - changed > apb_cycles_in_pixels && $realtime - regs.reset_time > (COUNT_CYCLES + 4) * apb_period_ns) break;
        wait_pixel(32);
      end
      reg_expect(LINE_COUNTS, {16'(source.errors), 16'(panel.underruns)});
    endtask

    function void step(string name);
      test_step = name;
    endfunction

    // Waits until the pixel domain has surely seen the last change of CONTROL.enable.
    task automatic wait_enable_settled();
      while ($realtime - regs.enable_time < ENABLE_SETTLE_NS + 16 * period_ns) wait_pixel(8);
    endtask

    task automatic enable_scaler();
      reg_write(CONTROL, 32'h1);
      wait_status(STATUS_RUNNING, STATUS_RUNNING);
      wait_enable_settled();
    endtask

    // Stops the scaler once no frame is left to finish. An armed scaler, or one whose frame is complete, may stop
    // at once or wait for the next frame request, so a frame request is sent when it still runs.
    task automatic stop_scaler();
      logic [31:0] status;
      reg_write(CONTROL, 32'h0);

      // An armed scaler, or one whose frame is complete, stops as soon as it sees enable low, and then takes and
      // discards source pixels. The exact cycle follows the synchronizer, so the model stops here.
      if (panel.state == SCALER_ARMED || (panel.state == SCALER_RUNNING && panel.idle() && panel.frame_y >= panel.cfg.out_height)) begin
        panel.stop(pixel_edge);
      end
      source_flush();
      wait_apb(8);
      reg_read(STATUS, status);
      if (status[0]) begin
        plan_request(pixel_edge + 4, REQUEST_FRAME);
        wait_quiet();
      end
      wait_status(STATUS_RUNNING | STATUS_LOCKED | STATUS_COEF_BUSY, 0);
      if (panel.state != SCALER_STOPPED) fail("STATUS shows the scaler stopped in the middle of a frame");
    endtask

    task automatic start_bench();
      fork
        begin
          #(PIX_RESET_CYCLES * period_ns + 0.002);
          vif.rst_pix_n = 1'b1;
        end
        begin
          #(APB_RESET_CYCLES * apb_period_ns + 0.002);
          vif.rst_apb_n = 1'b1;
        end
      join
      wait_status(STATUS_RUNNING | STATUS_LOCKED | STATUS_COEF_BUSY, 0);
    endtask

    // Frame of lines requested every gap cycles, after the first source line is in the fill bank.
    task automatic run_frame(int lines, int gap);
      longint first;
      wait_waiting_line();
      first = pixel_edge + 4;
      plan_request(first, REQUEST_FRAME);
      plan_lines(first + gap, lines - 1, gap);
    endtask

    // TESTS
    task automatic test_workload();
      config_t     cfg;
      coef_table_t kernels;
      int          words [$];
      real         figure;

      cfg = model_setup::mode(3840, 3, 2);
      write_config(cfg);
      model_setup::standard(kernels);
      used_words(2, words);
      load_words(kernels, words);
      enable_scaler();

      step("back-to-back requests");
      send_frame(IMAGE_MIXED, seed, cfg);
      send_frame(IMAGE_MIXED, seed + 1, cfg);
      run_frame(cfg.out_height, LINE_WORDS);
      wait_lines(cfg.out_height);
      wait_quiet();

      figure = real'(panel.words_out) * 8.0 / 4.0 / (real'(panel.last_word_cycle - panel.first_word_cycle + 1) * period_ns);
      $display("FIGURE gpixel_per_s %0.4f", figure);
      if (panel.late_lines < cfg.out_height - 1) fail("back-to-back requests did not queue");
      check_counts();
      stop_scaler();
    endtask

    task automatic test_pacing();
      config_t     cfg;
      coef_table_t kernels;
      int          words [$];
      longint      first;
      int          served;

      cfg = model_setup::mode(3840, 3, 2);
      write_config(cfg);
      model_setup::standard(kernels);
      used_words(2, words);
      load_words(kernels, words);
      enable_scaler();
      send_frame(IMAGE_MIXED, seed, cfg);
      send_frame(IMAGE_MIXED, seed + 1, cfg);

      step("slow, irregular and queued requests");
      wait_waiting_line();
      first = pixel_edge + 4;
      plan_request(first, REQUEST_FRAME);
      plan_request(first + 11000, REQUEST_LINE);
      plan_request(first + 13500, REQUEST_LINE);
      plan_request(first + 14000, REQUEST_FRAME_ONLY);
      plan_request(first + 24000, REQUEST_LINE);
      plan_request(first + 24002, REQUEST_LINE);
      plan_request(first + 24007, REQUEST_LINE);
      plan_request(first + 24100, REQUEST_LINE);
      plan_request(first + 42000, REQUEST_LINE);
      wait_quiet();
      if (panel.lines_done != cfg.out_height) fail($sformatf("%0d lines served, expected %0d", panel.lines_done, cfg.out_height));
      if (panel.discarded != 2) fail($sformatf("%0d requests past the frame discarded, expected 2", panel.discarded));
      check_counts();
      stop_scaler();

      step("queue limit");
      cfg = model_setup::mode(3840, 9, 2);
      write_config(cfg);
      enable_scaler();
      send_frame(IMAGE_COLUMNS, seed + 2, cfg);
      send_frame(IMAGE_COLUMNS, seed + 3, cfg);
      served = panel.lines_done;
      run_frame(1, LINE_WORDS);
      wait_burst();
      plan_lines(pixel_edge + 100, QUEUE_DEPTH + 2, 3);
      wait_quiet(400000);
      if (panel.lost != 2) fail($sformatf("%0d requests lost, expected 2", panel.lost));
      plan_lines(pixel_edge + 10, 3, 4000);
      wait_quiet();
      if (panel.lines_done - served != cfg.out_height) fail($sformatf("%0d lines served, expected %0d", panel.lines_done - served, cfg.out_height));
      check_counts();
      stop_scaler();
    endtask

    task automatic test_underrun();
      config_t     cfg;
      coef_table_t kernels;
      int          words [$];
      longint      first;

      cfg = model_setup::mode(3840, 3, 2);
      write_config(cfg);
      model_setup::standard(kernels);
      used_words(2, words);
      load_words(kernels, words);
      enable_scaler();

      step("slow source at panel pace");
      send_frame(IMAGE_MIXED, seed, cfg, 4);
      send_frame(IMAGE_MIXED, seed + 1, cfg, 4);
      wait_pixel(2000);
      first = pixel_edge + 4;
      plan_request(first, REQUEST_FRAME);
      plan_lines(first + 4256, cfg.out_height - 1, 4256);
      wait_lines(3, 400000);
      check_counts();
      wait_quiet(400000);
      if (panel.late_lines < 3) fail($sformatf("only %0d late lines with a slow source", panel.late_lines));
      check_counts();
      stop_scaler();
    endtask

    task automatic test_apb();
      logic [31:0] mask;
      logic [31:0] data;
      logic [31:0] pattern [3];
      real         accepted;
      int          unmapped [$];
      bit          refused;
      config_t     cfg;

      step("reset values");
      for (int offset = 0; offset < 'h100; offset += 4)
        if (register_access(12'(offset), mask) != ACCESS_NONE) reg_expect(12'(offset), '0);

      step("unmapped and read-only offsets");
      unmapped = '{'h028, 'h02C, 'h030, 'h034, 'h038, 'h03C, 'h04C, 'h05C, 'h0BC, 'h0C0, 'h0C4, 'h100, 'h7F0, 'hFFC};
      foreach (unmapped[n]) begin
        apb_transfer(0, 12'(unmapped[n]), '0, data, refused);
        if (!refused) fail($sformatf("read of unmapped offset %h without pslverr", unmapped[n]));
        reg_write(12'(unmapped[n]), 32'hFFFF_FFFF, 1);
      end
      reg_write(STATUS, 32'hFFFF_FFFF, 1);
      reg_write(LINE_COUNTS, 32'hFFFF_FFFF, 1);

      step("field patterns");
      pattern = '{32'hFFFF_FFFF, 32'h5A5A_A5A5, 32'hA5A5_5A5A};
      foreach (pattern[n])
        for (int offset = 8; offset < 'h100; offset += 4)
          if (register_access(12'(offset), mask) == ACCESS_RW) reg_write(12'(offset) | 12'(n), pattern[n] ^ 32'(offset));
      for (int offset = 0; offset < 'h100; offset += 4)
        if (register_access(12'(offset), mask) == ACCESS_RW) reg_expect(12'(offset), regs.value[offset]);
      reg_expect(COEF_DATA, '0);
      reg_expect(STATUS, '0);
      clear_registers_by_write();

      step("COEF_ADDR stepping");
      coef_address_write(255, VTAPS - 2);
      coef_write(32'h0102_0304, accepted);
      reg_expect(COEF_ADDR, {22'd0, 2'(VTAPS - 1), 8'd255});
      coef_write(32'h0506_0708, accepted);
      reg_expect(COEF_ADDR, {22'd0, 2'd0, 8'd0});
      coef_write(32'h090A_0B0C, accepted);
      reg_expect(COEF_ADDR, {22'd0, 2'd1, 8'd0});
      coef_address_write(17, 3);
      coef_write(32'h0D0E_0F10, accepted);
      reg_expect(COEF_ADDR, {22'd0, 2'd0, 8'd18});

      step("coef_busy");
      coef_write(32'h1111_1111, accepted);
      reg_read(STATUS, data);
      if (data[2:0] != 3'b100 && data[2:0] != 3'b110) fail($sformatf("STATUS %h right after a lane write", data));
      wait_apb(COEF_BUSY_CYCLES - 1);
      reg_read(STATUS, data);
      if (data[2] || data[0]) fail($sformatf("STATUS %h 11 cycles after a lane write", data));
      wait_status(STATUS_LOCKED, 0);
      coef_write(32'h2222_2222, accepted);
      reg_write(COEF_DATA, 32'h3333_3333, 1);
      wait_status(STATUS_LOCKED | STATUS_COEF_BUSY, 0);
      reg_expect(COEF_ADDR, regs.value[COEF_ADDR]);

      step("configuration for arming");
      cfg = model_setup::mode(960, 2, 2);
      write_config(cfg);

      step("writes while enabled and armed");
      reg_write(CONTROL, 32'h1);
      reg_write(SRC_SIZE, 32'h0001_0001, 1);
      reg_read(STATUS, data);
      if (!data[1]) fail("STATUS.locked low right after enable was set");
      wait_status(STATUS_RUNNING, STATUS_RUNNING);
      reg_expect(STATUS, STATUS_RUNNING | STATUS_LOCKED);
      reg_write(COEF_ADDR, 32'h0, 1);
      reg_write(COEF_DATA, 32'h0, 1);
      reg_write(SLICE_HSTART + 12'h070, 32'h1, 1);
      reg_write(CONTROL, 32'h1);

      step("writes in the hold-off");
      reg_write(CONTROL, 32'h0);
      reg_write(OUT_SIZE, 32'h3, 1);
      reg_write(VSTEP, 32'h3, 1);
      stop_scaler();
      reg_write(OUT_SIZE, model_setup::field(cfg, 'h00C));
      for (int offset = 0; offset < 'h100; offset += 4)
        if (register_access(12'(offset), mask) == ACCESS_RW) reg_expect(12'(offset), regs.value[offset]);

      step("accesses during a pixel reset");
      vif.rst_pix_n = 1'b0;
      wait_apb(6);
      reg_expect(STATUS, STATUS_LOCKED);
      reg_expect(LINE_COUNTS, '0);
      reg_write(COEF_DATA, 32'h4444_4444, 1);
      reg_write(COEF_ADDR, 32'h0, 1);
      reg_write(HSTEP, 32'h4, 1);
      reg_write(CONTROL, 32'h0);
      reg_expect(COEF_ADDR, regs.value[COEF_ADDR]);
      #(0.3);
      vif.rst_pix_n = 1'b1;
      wait_status(STATUS_LOCKED, 0);
      coef_write(32'h5555_5555, accepted);
      wait_apb(COEF_BUSY_CYCLES + 1);
      reg_expect(STATUS, '0);
    endtask

    task automatic clear_registers_by_write();
      logic [31:0] mask;
      for (int offset = 8; offset < 'h100; offset += 4)
        if (register_access(12'(offset), mask) == ACCESS_RW) reg_write(12'(offset), '0);
    endtask

    task automatic test_coef();
      config_t     cfg;
      coef_table_t kernels;
      coef_table_t mixed;
      int          words [$];
      int          order [VTAPS];
      int          pick;
      int          swap;
      int          a;
      int          b;

      cfg = model_setup::mode(3840, 2, 2);
      write_config(cfg);
      model_setup::standard(kernels);
      used_words(2, words);

      step("lanes out of order");
      foreach (words[n]) begin
        foreach (order[i]) order[i] = i;
        for (int i = VTAPS - 1; i > 0; i--) begin
          pick = random.range(0, i);
          swap = order[i];
          order[i] = order[pick];
          order[pick] = swap;
        end
        foreach (order[i]) coef_lane(words[n], order[i], lane_data(kernels[words[n]], order[i]));
      end
      foreach (words[n]) if (model.kernels[words[n]] !== kernels[words[n]]) fail("bench: model table differs after the lane load");

      step("flat red at every strength");
      enable_scaler();
      panel.red_flat = 1000;
      send_frame(IMAGE_RED_FLAT, seed, cfg);
      send_frame(IMAGE_MIXED, seed + 1, cfg);
      run_frame(cfg.out_height, 4000);
      wait_quiet();
      panel.red_flat = -1;
      foreach (panel.red_strengths[s])
        if (panel.red_strengths[s] == 0) fail($sformatf("no red word at strength %0d", s));
      foreach (panel.directions[d])
        if (panel.directions[d] == 0) fail($sformatf("no word in direction %0d", d));
      stop_scaler();

      step("interleaved words");
      model_setup::random(seed, 1, mixed);
      for (int n = 0; n < 16; n += 2) begin
        a = words[n];
        b = words[n + 1];
        for (int lane = 0; lane < VTAPS; lane++) begin
          coef_lane(lane % 2 ? b : a, lane, lane_data(mixed[lane % 2 ? b : a], lane));
          if (lane == 0) coef_lane(a, 3, 32'h4040_4040);
        end
        for (int lane = 0; lane < VTAPS; lane++) coef_lane(lane % 2 ? a : b, lane, lane_data(mixed[lane % 2 ? a : b], lane));
      end

      step("word completed by another word");
      for (int lane = 0; lane < VTAPS - 1; lane++) coef_lane(words[16], lane, 32'h7F80_7F80 ^ 32'(lane));
      coef_lane(words[17], VTAPS - 1, lane_data(kernels[words[17]], VTAPS - 1));
      if (model.kernels[words[16]] !== kernels[words[16]]) fail("bench: a word with a missing lane was stored in the model");

      step("filter check of the loaded words");
      enable_scaler();
      send_frame(IMAGE_MIXED, seed + 2, cfg);
      send_frame(IMAGE_MIXED, seed + 3, cfg);
      run_frame(cfg.out_height, 4000);
      wait_quiet();
      stop_scaler();
    endtask

    task automatic test_scale4x();
      config_t     cfg;
      coef_table_t kernels;
      int          words [$];

      cfg = model_setup::mode(1920, 2, 4);
      write_config(cfg);
      model_setup::standard(kernels);
      used_words(4, words);
      load_words(kernels, words);
      enable_scaler();
      send_frame(IMAGE_MIXED, seed, cfg);
      send_frame(IMAGE_MIXED, seed + 1, cfg);
      run_frame(cfg.out_height, 3900);
      wait_quiet();
      check_counts();
      stop_scaler();

      // Offsets below 1/8 column keep the phase of word 0 and set the fraction bits that the standard values leave at 0.
      step("slice starts off the subpixel grid");
      cfg.hstep += random.range(3, 15);
      for (int k = 0; k < SLICES; k++) cfg.slice_hstart[k] += random.range(1, 8191);
      write_config(cfg);
      enable_scaler();
      send_frame(IMAGE_MIXED, seed + 2, cfg);
      send_frame(IMAGE_MIXED, seed + 3, cfg);
      run_frame(4, 3900);
      wait_quiet();
      stop_scaler();

      // Each slice starts 8 columns left of its stored range and ends past it, with the range cut to an odd width.
      // The first words of a line then repeat column 0 in all four taps and the last words repeat the last column,
      // which an odd width leaves alone in its bank word.
      step("windows beyond the stored range");
      cfg = model_setup::mode(1920, 2, 4);
      for (int k = 0; k < SLICES; k++) begin
        cfg.slice_hstart[k] -= 8 * 65536;
        cfg.slice_width[k] -= 25;
      end
      write_config(cfg);
      enable_scaler();
      send_frame(IMAGE_MIXED, seed + 4, cfg);
      send_frame(IMAGE_MIXED, seed + 5, cfg);
      run_frame(2, 3900);
      wait_quiet();
      stop_scaler();
    endtask

    task automatic test_disable();
      config_t     cfg;
      coef_table_t kernels;
      int          words [$];
      longint      first;
      logic [31:0] status;

      cfg = model_setup::mode(960, 3, 2);
      write_config(cfg);
      model_setup::standard(kernels);
      used_words(2, words);
      load_words(kernels, words);
      enable_scaler();

      step("line request while armed");
      plan_request(pixel_edge + 4, REQUEST_LINE);
      send_frame(IMAGE_MIXED, seed, cfg);
      send_frame(IMAGE_MIXED, seed + 1, cfg);
      wait_quiet();
      if (panel.lines_done != 0) fail("a line request while armed was served");

      step("disable in mid-frame");
      run_frame(cfg.out_height, 4256);
      while (panel.lines_done < 2 || !panel.burst) wait_pixel(16);
      reg_write(CONTROL, 32'h0);
      reg_write(SRC_SIZE, 32'h0001_0001, 1);
      reg_expect(STATUS, STATUS_RUNNING | STATUS_LOCKED);
      wait_quiet();
      if (panel.lines_done != cfg.out_height)
        fail($sformatf("%0d of %0d lines after enable was cleared", panel.lines_done, cfg.out_height));
      if (panel.state != SCALER_STOPPED) fail("bench: scaler not stopped at the end of the frame");
      wait_status(STATUS_RUNNING | STATUS_LOCKED, 0);

      step("requests while stopped");
      first = pixel_edge + 4;
      plan_request(first, REQUEST_LINE);
      plan_request(first + 100, REQUEST_FRAME);
      plan_request(first + 5000, REQUEST_LINE);
      wait_quiet();
      wait_source_empty();
      if (panel.lines_done != cfg.out_height) fail("a request was served while stopped");

      step("enabled again");
      write_config(cfg);
      enable_scaler();
      send_line(IMAGE_MIXED, seed + 5, 1, cfg.src_width, 0, 1);
      send_frame(IMAGE_MIXED, seed + 2, cfg);
      send_frame(IMAGE_MIXED, seed + 3, cfg);
      run_frame(cfg.out_height, 4256);
      while (panel.lines_done < cfg.out_height + 1 || !panel.burst) wait_pixel(16);

      step("stop at a frame request");
      reg_write(CONTROL, 32'h0);
      request_plan.delete();
      wait_apb(8);
      while (panel.burst) wait_pixel(16);
      plan_request(pixel_edge + 200, REQUEST_FRAME);
      plan_request(pixel_edge + 5000, REQUEST_LINE);
      wait_quiet();
      if (panel.lines_done != cfg.out_height + 2) fail($sformatf("%0d lines after the stopping frame request", panel.lines_done - cfg.out_height));
      wait_status(STATUS_RUNNING | STATUS_LOCKED, 0);
      reg_read(STATUS, status);
    endtask

    // Ends the pixel reset a quarter period after a rising edge and offers a line request, a frame request and a
    // source pixel in the first cycle after it. None of them may be taken.
    task automatic release_pix_reset_with_access();
      @(posedge vif.clk_pix);
      #(period_ns / 4.0 + 0.011);
      vif.rst_pix_n = 1'b1;
      vif.pix_line_req = 1'b1;
      vif.pix_frame_req = 1'b1;
      if (!source_presenting) begin
        send_line(IMAGE_MIXED, seed + 90, 1, 1, 0, 0);
        source_beats.push_front(source_beats.pop_back());
        source_presenting = 1;
        source_idle_done = 0;
        vif.src_valid = 1'b1;
        vif.src_data = source_beats[0].data;
        vif.src_sof = 1'b0;
        vif.src_eol = 1'b0;
      end
    endtask

    task automatic coef_plain(logic [31:0] data);
      real accepted;
      coef_write(data, accepted);
    endtask

    // The lane write completes three APB edges after this call, so a reset can be placed on either side of it.
    task automatic coef_write_at(logic [31:0] data, real pix_offset_ns, real apb_offset_ns);
      real accepted;
      real edge_time;
      wait_apb(COEF_BUSY_CYCLES + LOCK_LAG_CYCLES + 1);
      edge_time = $realtime + 3 * apb_period_ns;
      apb_next_drive = -1.0;
      if (pix_offset_ns > -1000.0) pulse_pix_reset(3 * apb_period_ns + pix_offset_ns);
      if (apb_offset_ns > -1000.0) pulse_apb_reset(3 * apb_period_ns + apb_offset_ns);
      coef_write(data, accepted);
      if (accepted != edge_time) fail($sformatf("bench: lane accepted at %0.3f ns, planned for %0.3f ns", $realtime, edge_time));
    endtask

    task automatic control_write_at(real pix_offset_ns, real apb_offset_ns);
      wait_apb(2);
      apb_next_drive = -1.0;
      if (pix_offset_ns > -1000.0) pulse_pix_reset(3 * apb_period_ns + pix_offset_ns);
      if (apb_offset_ns > -1000.0) pulse_apb_reset(3 * apb_period_ns + apb_offset_ns);
      reg_write(CONTROL, 32'h1);
    endtask

    task automatic wait_resets_done();
      wait_pixel(4);
      while (vif.rst_pix_n !== 1'b1 || vif.rst_apb_n !== 1'b1) wait_pixel(4);
      wait_pixel(SRC_HOLD_CYCLES + ARM_SETTLE_CYCLES + 20);
    endtask

    // Sets the model word that a sweep point leaves behind and clears the model's lanes.
    function automatic void model_word(int address, coef_word_t word);
      model.coef_reset();
      for (int lane = 0; lane < VTAPS; lane++) model.coef_lane_write(address, lane, lane_data(word, lane));
      panel.table_version++;
    endfunction

    task automatic test_reset_pix();
      config_t     cfg;
      config_t     narrow;
      coef_table_t kernels;
      coef_table_t fresh;
      int          words [$];
      logic [31:0] counts;
      int          address;
      int          done;
      real         busy_ns;
      logic [31:0] status;

      cfg = model_setup::mode(3840, 3, 2);
      write_config(cfg);
      model_setup::standard(kernels);
      used_words(2, words);
      load_words(kernels, words);
      enable_scaler();
      send_frame(IMAGE_MIXED, seed, cfg);
      send_frame(IMAGE_MIXED, seed + 1, cfg);
      run_frame(cfg.out_height, 4000);

      step("long pixel reset in line 2");
      while (panel.lines_done < 2 || !panel.burst) wait_pixel(16);
      check_counts();
      counts = {16'(source.errors), 16'(panel.underruns)};
      #(0.37);
      vif.rst_pix_n = 1'b0;
      request_plan.delete();
      source_flush();
      wait_apb(6);
      wait_status(STATUS_LOCKED | STATUS_RUNNING, STATUS_LOCKED);
      reg_expect(LINE_COUNTS, counts);
      reg_write(SRC_SIZE, 32'h0002_0002, 1);
      reg_write(COEF_DATA, 32'h0102_0304, 1);
      reg_write(CONTROL, 32'h1);
      release_pix_reset_with_access();

      step("armed again after the pixel reset");
      wait_status(STATUS_RUNNING, STATUS_RUNNING);
      check_counts();
      if (panel.lines_done != 2) fail("a line was served across the pixel reset");
      done = panel.lines_done;
      send_frame(IMAGE_MIXED, seed + 2, cfg);
      send_frame(IMAGE_MIXED, seed + 3, cfg);
      run_frame(cfg.out_height, 4000);
      wait_quiet();
      check_counts();

      step("minimum pixel reset in line 1");
      send_frame(IMAGE_MIXED, seed + 4, cfg);
      run_frame(3, 4000);
      while (panel.lines_done < done + cfg.out_height + 1 || !panel.burst) wait_pixel(16);
      wait_pixel(1234);
      request_plan.delete();
      pulse_pix_reset(0.21);
      wait_pixel(2);
      source_flush();
      wait_resets_done();
      wait_status(STATUS_RUNNING, STATUS_RUNNING);
      send_frame(IMAGE_MIXED, seed + 5, cfg);
      send_frame(IMAGE_MIXED, seed + 6, cfg);
      run_frame(2, 4000);
      wait_quiet();
      stop_scaler();

      // Reset edge in every pixel cycle of a coefficient transfer: the first lanes hold junk and the last is in
      // flight. The slice must drop the junk and collect the last lane again, so the word is complete after the
      // first lanes are written once more. The sweep ends 5 ns before coef_busy falls, as measured on a spare
      // word, because a reset after the transfer has nothing to complete again.
      step("pixel reset across a lane transfer");
      regs.coef_manual = 1;
      coef_address_write(224, 0);
      coef_write_at(32'h0, -2000.0, -2000.0);
      busy_ns = 0.0;
      forever begin
        reg_read(STATUS, status);
        if (!status[2]) break;
        busy_ns = apb_done_time - regs.coef_accept_time;
      end
      if (busy_ns < 2 * apb_period_ns) fail($sformatf("coef_busy fell %0.1f ns after a lane write", busy_ns));
      wait_status(STATUS_LOCKED, 0);
      model_setup::random(seed + 7, 1, fresh);
      foreach (words[n]) begin
        address = words[n];
        coef_address_write(address, 0);
        for (int lane = 0; lane < VTAPS - 1; lane++) coef_plain(32'hA5A5_0000 | 32'(n * 4 + lane));
        coef_write_at(lane_data(fresh[address], VTAPS - 1), -3.0 + n * (busy_ns - 2.0) / words.size(), -2000.0);
        wait_resets_done();
        wait_status(STATUS_LOCKED | STATUS_COEF_BUSY, 0);

        // The lane in flight may have been taken before the reset or again after it, so software reloads the whole
        // word after a second, quiet reset, and the word must then come out exactly.
        pulse_pix_reset(0.0);
        wait_resets_done();
        wait_status(STATUS_LOCKED | STATUS_COEF_BUSY, 0);
        coef_address_write(address, 0);
        for (int lane = 0; lane < VTAPS; lane++) coef_plain(lane_data(fresh[address], lane));
        model_word(address, fresh[address]);
      end
      regs.coef_manual = 0;

      narrow = model_setup::mode(960, 2, 2);
      write_config(narrow);
      enable_scaler();
      send_frame(IMAGE_MIXED, seed + 8, narrow);
      send_frame(IMAGE_MIXED, seed + 9, narrow);
      run_frame(narrow.out_height, 4000);
      wait_quiet();
      stop_scaler();

      step("pixel reset across the enable crossing");
      for (int n = 0; n < 8; n++) begin
        control_write_at(-3.0 + n * 4.3, -2000.0);
        wait_resets_done();
        wait_status(STATUS_RUNNING, STATUS_RUNNING);
        send_frame(IMAGE_COLUMNS, seed + 10, narrow);
        send_frame(IMAGE_COLUMNS, seed + 10, narrow);
        run_frame(1, 4000);
        wait_quiet();
        stop_scaler();
      end

      step("pixel reset latency, stopped and armed");
      timed_pix_reset(0.3);
      timed_pix_reset(0.8);
      enable_scaler();
      timed_pix_reset(0.55);
      wait_status(STATUS_RUNNING, STATUS_RUNNING);
      stop_scaler();
    endtask

    task automatic test_reset_apb();
      config_t     cfg;
      config_t     narrow;
      coef_table_t kernels;
      coef_table_t fresh;
      int          words [$];
      int          address;
      int          kept;
      int          stored;
      logic [31:0] data;

      cfg = model_setup::mode(3840, 3, 2);
      write_config(cfg);
      model_setup::standard(kernels);
      used_words(2, words);
      load_words(kernels, words);
      enable_scaler();
      send_frame(IMAGE_MIXED, seed, cfg);
      send_frame(IMAGE_MIXED, seed + 1, cfg);
      run_frame(cfg.out_height, 4000);

      step("minimum APB reset in line 2");
      while (panel.lines_done < 2 || !panel.burst) wait_pixel(16);
      wait_pixel(500);
      @(posedge vif.clk_apb);
      #(3.3);
      vif.rst_apb_n = 1'b0;
      #(APB_RESET_CYCLES * apb_period_ns + 0.002);
      vif.rst_apb_n = 1'b1;
      apb_next_drive = $realtime;
      reg_expect(SRC_SIZE, '0);
      reg_expect(CONTROL, '0);

      step("frame after the APB reset");
      wait_status(STATUS_RUNNING | STATUS_LOCKED, STATUS_RUNNING | STATUS_LOCKED);
      reg_write(SRC_SIZE, 32'h0002_0002, 1);
      reg_write(COEF_DATA, 32'h0102_0304, 1);
      check_counts();
      wait_quiet();
      if (panel.lines_done != cfg.out_height)
        fail($sformatf("%0d of %0d lines after the APB reset", panel.lines_done, cfg.out_height));
      if (panel.state != SCALER_STOPPED) fail("bench: scaler not stopped after the frame");
      wait_status(STATUS_RUNNING | STATUS_LOCKED, 0);
      plan_request(pixel_edge + 4, REQUEST_FRAME);
      plan_request(pixel_edge + 4000, REQUEST_LINE);
      wait_quiet();
      if (panel.lines_done != cfg.out_height) fail("a request was served after the APB reset stopped the scaler");
      check_counts();

      step("table kept through the APB reset");
      source_flush();
      write_config(cfg);
      enable_scaler();
      send_frame(IMAGE_MIXED, seed + 2, cfg);
      send_frame(IMAGE_MIXED, seed + 3, cfg);
      run_frame(2, 4000);
      wait_quiet();
      stop_scaler();

      step("APB reset across a lane transfer");
      regs.coef_manual = 1;
      model_setup::random(seed + 9, 1, fresh);
      panel.alternative_kernels = model.kernels;
      for (int n = 0; n < 16; n++) begin
        address = table_address(0, (n < 8) ? 1 : 3, n % 8);
        coef_address_write(address, 0);
        for (int lane = 0; lane < VTAPS - 1; lane++) coef_plain(lane_data(fresh[address], lane));
        coef_write_at(lane_data(fresh[address], VTAPS - 1), -2000.0, 0.5 + n * 5.9);
        wait_resets_done();
        wait_status(STATUS_LOCKED | STATUS_COEF_BUSY, 0);
        panel.alternative_kernels[address] = fresh[address];
      end

      // the first lanes of the last word may still wait in the slices, so a spare word completes them
      step("filter check of the swept words");
      coef_address_write(224, 0);
      for (int lane = 0; lane < VTAPS; lane++) coef_plain(32'h0);
      model.coef_reset();
      regs.coef_manual = 0;
      panel.table_version++;

      narrow = model_setup::mode(960, 2, 2);
      write_config(narrow);
      enable_scaler();
      panel.alternative = 1;
      foreach (panel.choice[a]) panel.choice[a] = -1;
      send_frame(IMAGE_MIXED, seed + 4, narrow);
      send_frame(IMAGE_MIXED, seed + 5, narrow);
      run_frame(narrow.out_height, 4000);
      wait_quiet();
      panel.alternative = 0;
      kept = 0;
      stored = 0;
      foreach (panel.choice[a]) begin
        if (panel.choice[a] == 0) kept++;
        if (panel.choice[a] == 1) stored++;
      end
      $display("APB reset sweep: %0d words kept, %0d stored", kept, stored);
      if (kept + stored != 16) fail($sformatf("only %0d of 16 swept words seen through the filter", kept + stored));
      for (int a = 0; a < TABLE_WORDS; a++)
        if (panel.choice[a] == 1) model_word(a, fresh[a]);
      stop_scaler();

      step("APB reset across the enable crossing");
      for (int n = 0; n < 8; n++) begin
        write_config(narrow);
        judge_ready_edge = pixel_edge + 1000000;
        control_write_at(-2000.0, 0.5 + n * 3.7);
        wait_resets_done();
        wait_enable_settled();
        plan_request(pixel_edge + 4, REQUEST_FRAME);
        wait_quiet();
        wait_status(STATUS_RUNNING | STATUS_LOCKED, 0);
        judge_ready_edge = pixel_edge + 100;
        reg_expect(CONTROL, '0);
      end
      if (panel.lines_done != cfg.out_height + 2 + narrow.out_height) fail("a line was served after an APB reset");

      write_config(narrow);
      enable_scaler();
      send_frame(IMAGE_COLUMNS, seed + 6, narrow);
      send_frame(IMAGE_COLUMNS, seed + 6, narrow);
      run_frame(2, 4000);
      wait_quiet();
      stop_scaler();
      reg_read(STATUS, data);

      step("APB reset latency");
      timed_apb_reset(0.3);
      timed_apb_reset(0.75);
      reg_expect(CONTROL, '0);
    endtask

    task automatic test_reset_both();
      config_t     cfg;
      coef_table_t kernels;
      coef_table_t fresh;
      int          words [$];
      int          address;
      int          done;
      real         pix_offset [3];
      real         apb_offset [3];
      logic [31:0] data;

      cfg = model_setup::mode(960, 2, 2);
      write_config(cfg);
      model_setup::standard(kernels);
      used_words(2, words);
      load_words(kernels, words);

      step("both resets in mid-traffic");
      pix_offset = '{0.0, 0.0, 33.1};
      apb_offset = '{0.0, 20.3, 0.0};
      for (int n = 0; n < 3; n++) begin
        if (n > 0) write_config(cfg);
        enable_scaler();
        send_frame(IMAGE_MIXED, seed + n, cfg);
        send_frame(IMAGE_MIXED, seed + n + 10, cfg);
        run_frame(cfg.out_height, 4000);
        done = panel.lines_done;
        while (panel.lines_done < done + 1 || !panel.burst) wait_pixel(16);
        wait_pixel(700 + 97 * n);
        request_plan.delete();
        pulse_pix_reset(pix_offset[n]);
        pulse_apb_reset(apb_offset[n]);
        reg_read(STATUS, data);
        source_flush();
        wait_resets_done();

        // The pixel domain may see the old enable for a few cycles after its own reset and arm, so src_ready is
        // not judged until a frame request has stopped it.
        judge_ready_edge = pixel_edge + 1000000;
        stop_scaler();
        judge_ready_edge = pixel_edge + 100;
        reg_expect(SRC_SIZE, '0);
        check_counts();
      end

      step("table kept through both resets");
      write_config(cfg);
      enable_scaler();
      send_frame(IMAGE_MIXED, seed + 20, cfg);
      send_frame(IMAGE_MIXED, seed + 21, cfg);
      run_frame(2, 4000);
      wait_quiet();
      stop_scaler();

      // both resets across a coefficient transfer, then a spare last lane and the first lanes leave the slices
      // with no lane collected, whichever way the transfer ended
      regs.coef_manual = 1;
      model_setup::random(seed + 11, 1, fresh);
      for (int n = 0; n < 8; n++) begin
        address = words[n * 10 + 3];
        coef_address_write(address, 0);
        for (int lane = 0; lane < VTAPS - 1; lane++) coef_plain(32'h5A5A_0000 | 32'(n * 4 + lane));
        coef_write_at(32'h7F7F_7F7F, 0.3 + n * 9.7, 0.3 + n * 8.3);
        wait_resets_done();
        wait_status(STATUS_LOCKED | STATUS_COEF_BUSY, 0);
        coef_address_write(224, VTAPS - 1);
        coef_plain(32'h0);
        coef_address_write(224, 0);
        for (int lane = 0; lane < VTAPS - 1; lane++) coef_plain(32'h0);
        coef_address_write(address, 0);
        for (int lane = 0; lane < VTAPS; lane++) coef_plain(lane_data(fresh[address], lane));
        model_word(address, fresh[address]);
      end
      regs.coef_manual = 0;

      step("both resets across the enable crossing");
      for (int n = 0; n < 6; n++) begin
        write_config(cfg);
        judge_ready_edge = pixel_edge + 1000000;
        control_write_at(-1.0 + n * 5.1, 0.5 + n * 4.2);
        wait_resets_done();
        wait_enable_settled();
        plan_request(pixel_edge + 4, REQUEST_FRAME);
        wait_quiet();
        wait_status(STATUS_RUNNING | STATUS_LOCKED, 0);
        judge_ready_edge = pixel_edge + 100;
        reg_expect(CONTROL, '0);
      end

      write_config(cfg);
      enable_scaler();
      send_frame(IMAGE_MIXED, seed + 30, cfg);
      send_frame(IMAGE_MIXED, seed + 31, cfg);
      run_frame(cfg.out_height, 4000);
      wait_quiet();
      stop_scaler();
    endtask

    task automatic test_stream();
      localparam int SHORT_LINES = 40;
      config_t     cfg;
      coef_table_t kernels;
      int          words [$];
      int          width;
      int          done;

      cfg = model_setup::mode(960, 3, 2);
      cfg.out_height = 4;
      width = cfg.src_width;
      write_config(cfg);
      model_setup::standard(kernels);
      used_words(2, words);
      load_words(kernels, words);
      panel.unknown_allowed = 1;

      step("source drained while stopped");
      send_line(IMAGE_MIXED, seed + 100, 0, width, 1, 1);
      send_line(IMAGE_MIXED, seed + 100, 1, width / 2, 0, 0);
      wait_source_empty();
      enable_scaler();

      // the rest of that frame is discarded until the next src_sof
      send_line(IMAGE_MIXED, seed + 100, 1, width - width / 2, 0, 1, 0, width / 2);
      send_line(IMAGE_MIXED, seed + 100, 2, width, 0, 1);

      // frame 1: a long line and a short line
      send_line(IMAGE_MIXED, seed + 1, 0, width, 1, 1);
      send_line(IMAGE_MIXED, seed + 1, 1, width + 7, 0, 1);
      send_line(IMAGE_MIXED, seed + 1, 2, width - 13, 0, 1);

      // frame 2: a missing src_eol merges lines 1 and 2, so line 2 comes from the next source frame
      send_line(IMAGE_MIXED, seed + 2, 0, width, 1, 1);
      send_line(IMAGE_MIXED, seed + 2, 1, width, 0, 0);
      send_line(IMAGE_MIXED, seed + 2, 2, width, 0, 1);
      send_frame(IMAGE_MIXED, seed + 3, cfg);

      // frame 3: a src_sof cuts line 1 and starts the frame again, then short lines, each cut by the next src_sof,
      // take the error count past 32
      send_line(IMAGE_MIXED, seed + 4, 0, width, 1, 1);
      send_line(IMAGE_MIXED, seed + 4, 1, 300, 0, 0);
      for (int n = 0; n < SHORT_LINES; n++) send_line(IMAGE_MIXED, seed + 4, 0, 1 + n % 5, 1, 0);
      send_frame(IMAGE_MIXED, seed + 5, cfg);

      // frame 4: a source frame without src_sof, then one with an extra src_eol in line 1
      for (int l = 0; l < 3; l++) send_line(IMAGE_MIXED, seed + 6, l, width, 0, 1);
      send_line(IMAGE_MIXED, seed + 7, 0, width, 1, 1);
      send_line(IMAGE_MIXED, seed + 7, 1, 500, 0, 1);
      send_line(IMAGE_MIXED, seed + 7, 1, width - 500, 0, 1, 0, 500);
      send_line(IMAGE_MIXED, seed + 7, 2, width, 0, 1);
      send_frame(IMAGE_MIXED, seed + 8, cfg);
      send_frame(IMAGE_MIXED, seed + 9, cfg);

      step("long and short lines");
      run_frame(cfg.out_height, 4000);
      wait_quiet();

      // requests every 2000 cycles, so requests arrive while a late line is sent
      step("merged lines");
      run_frame(cfg.out_height, 2000);
      wait_quiet();
      step("frame cut by src_sof");
      run_frame(cfg.out_height, 4000);
      wait_quiet();

      // frame 4 is abandoned after line 1 by the frame request of frame 5, with line 2 already queued
      step("abandoned frame");
      done = panel.lines_done;
      run_frame(1, 4000);
      while (!panel.burst) wait_pixel(4);
      plan_lines(pixel_edge + 10, 2, 20);
      while (panel.lines_done < done + 1 || !panel.burst) wait_pixel(4);

      // the source pauses around the frame request, so no source line completes close to it
      source_hold = 1;
      wait_pixel(200);
      plan_request(pixel_edge + 4, REQUEST_FRAME);
      plan_lines(pixel_edge + 4000, cfg.out_height - 1, 4000);
      wait_pixel(400);
      source_hold = 0;
      wait_quiet();
      if (panel.lines_done != done + 2 + cfg.out_height)
        fail($sformatf("%0d lines around the abandoned frame, expected %0d", panel.lines_done - done, 2 + cfg.out_height));
      if (source.errors != 6 + SHORT_LINES)
        fail($sformatf("bench: %0d line errors counted, expected %0d", source.errors, 6 + SHORT_LINES));
      check_counts();
      stop_scaler();
    endtask

    // END
    task automatic finish_test();
      wait_quiet();
      $display("lines %0d, frames %0d, late lines %0d, lost requests %0d, unknown words %0d, pixels taken %0d",
               panel.lines_done, panel.frames_started, panel.late_lines, panel.lost, panel.unknown_words, source_taken_total);
      $display("BENCH PASS");
      $finish;
    endtask

    task watchdog();
      real limit_us;
      limit_us = 3000.0;
      void'($value$plusargs("watchdog_us=%f", limit_us));
      #(limit_us * 1000.0);
      fail($sformatf("watchdog after %0.0f us", limit_us));
    endtask

    task run();
      if (!$value$plusargs("test=%s", test)) test = "workload";
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", period_ns));
      test_name = $sformatf("test=%s", test);
      model = new();
      source = new();
      panel = new(model, source);
      regs = new(model, panel);
      random = new(seed);
      s_beat.data = '0;
      s_beat.sof = 0;
      s_beat.eol = 0;
      s_beat.idle = 0;
      s_beat.content = 0;
      fork
        pixel_loop();
        apb_loop();
        reset_watch();
        watchdog();
      join_none

      step("reset from a random state");
      start_bench();
      step("configuration");
      case (test)
        "workload": test_workload();
        "pacing": test_pacing();
        "underrun": test_underrun();
        "apb": test_apb();
        "coef": test_coef();
        "scale4x": test_scale4x();
        "disable": test_disable();
        "reset_pix": test_reset_pix();
        "reset_apb": test_reset_apb();
        "reset_both": test_reset_both();
        "stream": test_stream();
        default: fail($sformatf("unknown test %s", test));
      endcase
      finish_test();
    endtask

    function new(virtual guillemot_tb_if bus);
      vif = bus;
    endfunction

  endclass

endpackage
