`timescale 1ns / 1ps

package guillemot_tb_pkg;

  import guillemot_model_pkg::*;

  // PANEL TIMING
  localparam int REQUEST_LATENCY = 64;
  localparam int LINE_PERIOD = 3856;
  localparam int QUEUE_DEPTH = 15;

  // A late line must start within this many cycles of its last source pixel. The interface gives no figure
  // for "as soon as", so the bound covers the fill path, the sequencer and the 64-cycle output latency.
  localparam int READY_MARGIN = 128;

  // A frame request takes or discards the waiting fill line, or stops the scaler, from this many cycles before it
  // is due. The sequencer acts 16 cycles ahead of its own due, which leads the port by the 24-cycle output path.
  localparam int FRAME_LEAD = 40;

  // RESETS
  localparam int PIX_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int SRC_HOLD_CYCLES = 8;
  localparam int APB_HOLD_CYCLES = 3;
  localparam int COEF_BUSY_CYCLES = 8;
  localparam int COUNT_CYCLES = 40;

  // REGISTER MAP
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] SRC_SIZE = 12'h008;
  localparam logic [11:0] OUT_SIZE = 12'h00C;
  localparam logic [11:0] HSTEP = 12'h010;
  localparam logic [11:0] VSTEP = 12'h014;
  localparam logic [11:0] VSTART = 12'h018;
  localparam logic [11:0] LINE_COUNTS = 12'h01C;
  localparam logic [11:0] COEF_ADDR = 12'h020;
  localparam logic [11:0] COEF_DATA = 12'h024;
  localparam logic [11:0] SLICE_FIRST = 12'h040;
  localparam logic [11:0] SLICE_WIDTH = 12'h044;
  localparam logic [11:0] SLICE_HSTART = 12'h048;

  localparam logic [31:0] STATUS_RUNNING = 32'h1;
  localparam logic [31:0] STATUS_LOCKED = 32'h2;
  localparam logic [31:0] STATUS_COEF_BUSY = 32'h4;

  typedef enum int {
    ACCESS_NONE,
    ACCESS_RW,
    ACCESS_RO,
    ACCESS_WO
  } access_t;

  // Field mask and access of an offset. Unmapped offsets give ACCESS_NONE.
  function automatic access_t register_access(logic [11:0] offset, output logic [31:0] mask);
    logic [11:0] word;
    word = {offset[11:2], 2'b00};
    mask = '0;
    case (word)
      CONTROL: begin
        mask = 32'h0000_0001;
        return ACCESS_RW;
      end
      STATUS: begin
        mask = 32'h0000_0007;
        return ACCESS_RO;
      end
      SRC_SIZE: begin
        mask = 32'h0FFF_0FFF;
        return ACCESS_RW;
      end
      OUT_SIZE: begin
        mask = 32'h0000_1FFF;
        return ACCESS_RW;
      end
      HSTEP: begin
        mask = 32'h0000_FFFF;
        return ACCESS_RW;
      end
      VSTEP: begin
        mask = 32'h0001_FFFF;
        return ACCESS_RW;
      end
      VSTART: begin
        mask = 32'h0FFF_FFFF;
        return ACCESS_RW;
      end
      LINE_COUNTS: begin
        mask = 32'hFFFF_FFFF;
        return ACCESS_RO;
      end
      COEF_ADDR: begin
        mask = 32'h0000_03FF;
        return ACCESS_RW;
      end
      COEF_DATA: begin
        mask = 32'hFFFF_FFFF;
        return ACCESS_WO;
      end
      default: begin
        if (word >= SLICE_FIRST && word < SLICE_FIRST + 16 * SLICES) begin
          case (word[3:0])
            4'h0: mask = 32'h0000_0FFF;
            4'h4: mask = 32'h0000_01FF;
            4'h8: mask = 32'h03FF_FFFF;
            default: return ACCESS_NONE;
          endcase
          return ACCESS_RW;
        end
        return ACCESS_NONE;
      end
    endcase
  endfunction

  // FAILURES
  string test_name = "";
  string test_step = "start";

  function automatic void fail(string reason);
    $display("BENCH FAIL %s, %s: %s", test_name, test_step, reason);
    $error("%s", reason);
    $finish;
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generator, so its stimulus does not move when the simulator reseeds $urandom.
  class prng;
    int unsigned state;

    function new(int seed);
      state = 32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction
  endclass

  function automatic int unsigned hash(int unsigned a, int unsigned b, int unsigned c);
    int unsigned h;
    h = a * 32'h85EB_CA6B ^ b * 32'hC2B2_AE35 ^ c * 32'h27D4_EB2F;
    h ^= h >> 16;
    h *= 32'h7FEB_352D;
    h ^= h >> 15;
    h *= 32'h846C_A68B;
    h ^= h >> 16;
    return h;
  endfunction

  // TEST IMAGES
  typedef enum int {
    IMAGE_MIXED,       // regions of noise from flat to full range, so every strength and direction occurs
    IMAGE_COLUMNS,     // IMAGE_MIXED of line 0 on every line
    IMAGE_RED_FLAT     // IMAGE_MIXED with red held at 1000
  } image_t;

  function automatic logic [9:0] noisy(int base, int amplitude, int unsigned noise);
    int value;
    value = base + int'(noise % 32'(2 * amplitude + 1)) - amplitude;
    return 10'(clamp(value, 0, 1023));
  endfunction

  function automatic logic [29:0] image_pixel(image_t kind, int seed, int line, int column);
    int region;
    int amplitude;
    int unsigned base;
    logic [9:0] red;
    logic [9:0] green;
    logic [9:0] blue;

    if (kind == IMAGE_COLUMNS) line = 0;

    // regions of 24 columns by 3 lines, each with its own colour and noise amplitude
    region = (column / 24) * 7 + line / 3;
    amplitude = int'(hash(32'(seed), 32'(region), 1) % 33) * 16;
    if (amplitude > 511) amplitude = 511;
    if (int'(hash(32'(seed), 32'(region), 2) % 5) == 0) amplitude = 0;
    base = hash(32'(seed), 32'(region), 3);
    red = noisy(int'(base % 1024), amplitude, hash(32'(seed) + 11, 32'(line), 32'(column)));
    green = noisy(int'((base >> 10) % 1024), amplitude, hash(32'(seed) + 12, 32'(line), 32'(column)));
    blue = noisy(int'((base >> 20) % 1024), amplitude, hash(32'(seed) + 13, 32'(line), 32'(column)));
    if (kind == IMAGE_RED_FLAT) red = 10'd1000;
    return {red, green, blue};
  endfunction

  // Lines of IMAGE_COLUMNS are all alike, so they share one content number.
  function automatic int content_id(image_t kind, int seed, int line);
    if (kind == IMAGE_COLUMNS) line = 0;
    return (int'(kind) << 28) | ((seed & 'hffff) << 12) | (line & 'hfff);
  endfunction

  // SOURCE STREAM
  typedef struct {
    logic [29:0] data;
    bit          sof;
    bit          eol;
    int          idle;      // cycles with src_valid low before this pixel
    int          content;   // content number of the line it was drawn from
  } beat_t;

  // The block's view of the source stream: column and line counting, line errors, and which complete lines
  // enter the banks of the current output frame.
  class source_tracker;
    int          width;
    int          height;
    bit          counting;               // armed or running
    bit          running;                // a frame request has started a frame
    bit          aligned;                // a src_sof has been taken since arming
    int          column;
    int          line;
    logic [29:0] buffer [LINE_WORDS];
    int          buffer_content;
    int          errors;
    longint      errors_changed;
    int          unique_content;

    // banks of the current output frame
    int          held;                   // newest line taken, -1 for none
    logic [29:0] stored [][];
    int          stored_content [];
    longint      stored_cycle [];

    // a complete line that waits in the fill bank for a frame request
    bit          waiting;
    int          waiting_line;
    logic [29:0] waiting_data [];
    int          waiting_content;
    longint      waiting_cycle;
    longint      last_complete;
    longint      last_frame_start;
    longint      release_cycle;          // a pending frame request may empty the fill bank from here

    function new();
      width = 1;
      height = 1;
      counting = 0;
      running = 0;
      aligned = 0;
      column = 0;
      line = 0;
      errors = 0;
      errors_changed = 0;
      unique_content = -1;
      held = -1;
      waiting = 0;
      last_complete = -1000000;
      last_frame_start = -1000000;
      release_cycle = longint'(64'h7fff_ffff_ffff_ffff);
      buffer_content = 0;
    endfunction

    function void clear_banks();
      held = -1;
      stored = new[height];
      stored_content = new[height];
      stored_cycle = new[height];
      foreach (stored_content[l]) begin
        stored_content[l] = 0;
        stored_cycle[l] = 0;
      end
    endfunction

    function void arm(config_t cfg, longint cycle);
      width = cfg.src_width & 'hfff;
      height = cfg.src_height & 'hfff;
      counting = 1;
      running = 0;
      aligned = 0;
      column = 0;
      line = 0;
      errors = 0;
      errors_changed = cycle;
      waiting = 0;
      clear_banks();
    endfunction

    function void stop();
      counting = 0;
      running = 0;
      waiting = 0;
    endfunction

    function void store(int number, logic [29:0] data [], int content, longint cycle);
      stored[number] = data;
      stored_content[number] = content;
      stored_cycle[number] = cycle;
      held = number;
    endfunction

    function void frame_start(longint cycle);
      if (!running) begin
        running = 1;
        return;
      end
      if (cycle - last_complete < 96)
        fail($sformatf("bench: a source line completed %0d cycles before a frame request fell due", cycle - last_complete));
      last_frame_start = cycle;
      clear_banks();
      if (waiting && waiting_line == 0) store(0, waiting_data, waiting_content, waiting_cycle);
      waiting = 0;
    endfunction

    function void complete(int number, int length, longint cycle);
      logic [29:0] data [];
      int          content;
      data = new[length];
      foreach (data[c]) data[c] = buffer[c];
      if (length == width && buffer_content >= 0) begin
        content = buffer_content;
      end
      else begin
        content = unique_content;
        unique_content--;
      end
      last_complete = cycle;
      if (cycle - last_frame_start < 32)
        fail($sformatf("bench: a source line completed %0d cycles after a frame request fell due", cycle - last_frame_start));

      // Arming starts the banks at line 0 like a frame request does, and the first frame request uses those
      // lines. A line beyond the frame's last waits for the next frame request.
      if (held == height - 1) begin
        waiting = 1;
        waiting_line = number;
        waiting_data = data;
        waiting_content = content;
        waiting_cycle = cycle;
      end
      else if (number == held + 1) begin
        store(number, data, content, cycle);
      end
    endfunction

    function void count_error(longint cycle);
      errors++;
      errors_changed = cycle;
    endfunction

    function void take(beat_t beat, longint cycle);
      if (!counting) return;
      if (waiting && cycle < release_cycle)
        fail($sformatf("source pixel taken at cycle %0d while line %0d waited in the fill bank", cycle, waiting_line));

      if (beat.sof) begin
        if (aligned && column > 0 && line < height) count_error(cycle);
        aligned = 1;
        column = 0;
        line = 0;
      end
      if (!aligned) return;

      if (column == 0) buffer_content = beat.content;
      if (column < width) begin
        buffer[column] = beat.data;
        if (beat.content != buffer_content) buffer_content = -1;
      end
      column++;

      if (beat.eol) begin
        if (line < height) begin
          if (column != width) count_error(cycle);
          complete(line, (column < width) ? column : width, cycle);
        end
        line++;
        column = 0;
      end
    endfunction
  endclass

  // MODEL WRAPPERS
  // The simulator inlines package functions at every call, and the table design unrolls into megabytes of code,
  // so the bench calls them through class methods, which are compiled once.
  class model_setup;
    static function void standard(output coef_table_t kernels);
      standard_table(kernels);
    endfunction

    static function void random(int seed, bit unit_gain, output coef_table_t kernels);
      random_table(seed, unit_gain, kernels);
    endfunction

    static function config_t mode(int src_width, int src_height, int scale);
      return standard_config(src_width, src_height, scale);
    endfunction

    static function logic [29:0] pixel(image_t kind, int seed, int line, int column);
      return image_pixel(kind, seed, line, column);
    endfunction

    static function logic [31:0] field(config_t cfg, int offset);
      return register_value(cfg, offset);
    endfunction
  endclass

  // OUTPUT CHECK
  typedef shortint expected_line_t [SLICES][LINE_WORDS];   // -1 where the model has no value

  typedef struct {
    longint due;
    bit     frame;
  } request_t;

  typedef enum int {
    SCALER_STOPPED,
    SCALER_ARMED,
    SCALER_RUNNING
  } scaler_t;

  // Follows the interface rules for requests, bursts, start and stop, and checks every output word.
  class panel_checker;
    guillemot_model model;
    source_tracker  source;
    config_t        cfg;                 // the pixel domain's copy
    int             cfg_version;
    int             table_version;

    scaler_t        state;
    bit             enable;
    bit             stop_at_frame_end;
    longint         stopped_cycle;
    longint         armed_cycle;

    request_t       delayed [$];
    request_t       waiting [$];
    int             frame_y;
    int             lost;
    int             discarded;

    bit             burst;
    longint         burst_start;
    int             burst_y;
    int             word;
    bit             previous;
    longint         previous_start;
    expected_line_t expected;

    int             underruns;
    longint         counts_changed;

    // statistics
    int             lines_done;
    int             frames_started;
    longint         first_word_cycle;
    longint         last_word_cycle;
    longint         words_out;
    int             unknown_words;
    bit             unknown_allowed;
    int             red_flat;            // value every red word must have, or -1
    int             red_strengths [16];
    int             directions [4];
    int             late_lines;

    // renders, by configuration, table, vertical phase and the content of the tap rows
    expected_line_t cache [string];

    // alternative tables for words whose store is uncertain
    bit             alternative;
    coef_table_t    alternative_kernels;
    expected_line_t alternative_expected;
    int             choice [TABLE_WORDS];

    function new(guillemot_model line_model, source_tracker tracker);
      model = line_model;
      source = tracker;
      cfg = model.cfg;
      cfg_version = 0;
      table_version = 0;
      state = SCALER_STOPPED;
      enable = 0;
      stop_at_frame_end = 0;
      stopped_cycle = 0;
      armed_cycle = 0;
      frame_y = 0;
      lost = 0;
      discarded = 0;
      burst = 0;
      previous = 0;
      previous_start = 0;
      underruns = 0;
      counts_changed = 0;
      lines_done = 0;
      frames_started = 0;
      first_word_cycle = -1;
      last_word_cycle = -1;
      words_out = 0;
      unknown_words = 0;
      unknown_allowed = 0;
      red_flat = -1;
      late_lines = 0;
      alternative = 0;
      foreach (red_strengths[s]) red_strengths[s] = 0;
      foreach (directions[d]) directions[d] = 0;
      foreach (choice[a]) choice[a] = -1;
    endfunction

    // STATE
    function void pixel_reset();
      if (state != SCALER_STOPPED) stopped_cycle = 0;
      state = SCALER_STOPPED;
      stop_at_frame_end = 0;
      delayed.delete();
      waiting.delete();
      burst = 0;
      previous = 0;
      underruns = 0;
      source.stop();
    endfunction

    function void arm(config_t registers, longint cycle);
      cfg = registers;
      cfg_version++;
      model.cfg = cfg;
      state = SCALER_ARMED;
      stop_at_frame_end = 0;
      armed_cycle = cycle;
      underruns = 0;
      counts_changed = cycle;
      waiting.delete();
      source.arm(cfg, cycle);
    endfunction

    function void stop(longint cycle);
      state = SCALER_STOPPED;
      stop_at_frame_end = 0;
      stopped_cycle = cycle;
      waiting.delete();
      source.stop();
    endfunction

    function void request(longint when, bit frame);
      request_t r;
      r.due = when + REQUEST_LATENCY;
      r.frame = frame;
      delayed.push_back(r);
    endfunction

    function void start_frame(request_t r, longint cycle);
      state = SCALER_RUNNING;
      stop_at_frame_end = 0;
      waiting.delete();
      waiting.push_back(r);
      frame_y = 0;
      frames_started++;
      source.frame_start(cycle);
    endfunction

    function void fall_due(request_t r, longint cycle);
      case (state)
        SCALER_STOPPED: begin
        end
        SCALER_ARMED: begin
          if (r.frame && enable) start_frame(r, cycle);
          else if (r.frame) stop(cycle);
        end
        default: begin
          if (r.frame && enable) begin
            start_frame(r, cycle);
          end
          else if (r.frame) begin
            waiting.delete();
            if (burst) stop_at_frame_end = 1;
            else stop(cycle);
          end
          else if (!stop_at_frame_end || frame_y < cfg.out_height) begin
            if (waiting.size() >= QUEUE_DEPTH) lost++;
            else waiting.push_back(r);
          end
        end
      endcase
    endfunction

    // RENDER
    function string render_key(int y);
      string  key;
      int     line;
      int     row;
      int     height;
      longint position;
      position = model.vertical_position(y);
      line = int'(position >>> 16);
      height = cfg.src_height & 'hfff;
      key = $sformatf("%0d/%0d/%0d", cfg_version, table_version, (position >>> 14) & 3);
      for (int r = 0; r < VTAPS; r++) begin
        row = clamp(line - CENTRE + r, 0, height - 1);
        key = {key, $sformatf("/%0d", (row <= source.held) ? source.stored_content[row] : -2)};
      end
      return key;
    endfunction

    function void render(int y, output expected_line_t words);
      word_info_t info;
      string      key;
      model.cfg = cfg;
      model.frame = new[cfg.src_height & 'hfff];
      for (int l = 0; l <= source.held && l < model.frame.size(); l++) model.frame[l] = source.stored[l];
      key = render_key(y);
      if (!alternative && cache.exists(key)) begin
        words = cache[key];
        return;
      end
      for (int k = 0; k < SLICES; k++)
        for (int j = 0; j < LINE_WORDS; j++) begin
          model.render_word(k, j, y, info);
          words[k][j] = info.known ? shortint'(info.value) : -16'sd1;
          if (info.channel == 0 && info.known) red_strengths[info.strength]++;
          directions[info.direction]++;
        end
      if (!alternative) cache[key] = words;
    endfunction

    // Renders the line again with the alternative table, for tests where some stores may or may not happen.
    function void render_alternative(int y);
      coef_table_t kept;
      word_info_t  info;
      kept = model.kernels;
      model.kernels = alternative_kernels;
      for (int k = 0; k < SLICES; k++)
        for (int j = 0; j < LINE_WORDS; j++) begin
          model.render_word(k, j, y, info);
          alternative_expected[k][j] = info.known ? shortint'(info.value) : -16'sd1;
        end
      model.kernels = kept;
    endfunction

    // CYCLE
    function void check_word(longint cycle, logic [79:0] data, logic sof, logic eol);
      shortint    want;
      shortint    other;
      logic [9:0] got;
      word_info_t info;
      int         address;
      int         picked;

      if (sof !== (burst_y == 0 && word == 0))
        fail($sformatf("line %0d word %0d at cycle %0d: pix_sof %b", burst_y, word, cycle, sof));
      if (eol !== (word == LINE_WORDS - 1))
        fail($sformatf("line %0d word %0d at cycle %0d: pix_eol %b", burst_y, word, cycle, eol));

      for (int k = 0; k < SLICES; k++) begin
        got = data[10*k +: 10];
        want = expected[k][word];
        if (red_flat >= 0 && word % 4 == 0 && got != 10'(red_flat))
          fail($sformatf("line %0d word %0d slice %0d at cycle %0d: flat red %0d came out as %0d",
                         burst_y, word, k, cycle, red_flat, got));
        if (want < 0) begin
          unknown_words++;
          if (!unknown_allowed) fail($sformatf("line %0d word %0d slice %0d: the model has no value", burst_y, word, k));
          continue;
        end
        if (alternative) begin
          other = alternative_expected[k][word];
          if (other != want) begin
            model.render_word(k, word, burst_y, info);
            address = info.iso_address;
            picked = (got == 10'(want)) ? 0 : (got == 10'(other)) ? 1 : -1;
            if (picked < 0)
              fail($sformatf("line %0d word %0d slice %0d at cycle %0d: expected %0d or %0d, got %0d",
                             burst_y, word, k, cycle, want, other, got));
            if (choice[address] >= 0 && choice[address] != picked)
              fail($sformatf("line %0d word %0d slice %0d: table word %0d read both before and after its store",
                             burst_y, word, k, address));
            choice[address] = picked;
            continue;
          end
        end
        if (got != 10'(want))
          fail($sformatf("line %0d word %0d slice %0d at cycle %0d: expected %0d, got %0d",
                         burst_y, word, k, cycle, want, got));
      end
    endfunction

    function void idle_data(longint cycle, logic valid, logic [79:0] data);
      if (valid === 1'b0 && data !== '0) fail($sformatf("pix_data %h without pix_valid at cycle %0d", data, cycle));
    endfunction

    function void start_window(request_t head, output longint low, output longint high, output bit ready);
      int     newest;
      longint base;
      longint present;
      base = head.due;
      if (previous && previous_start + LINE_PERIOD > base) base = previous_start + LINE_PERIOD;
      newest = model.newest_needed(frame_y);
      ready = (source.held >= newest);
      if (!ready) begin
        low = base;
        high = base;
        return;
      end
      present = source.stored_cycle[newest] + 1;
      low = (present > base) ? present : base;
      high = (present - 1 + READY_MARGIN <= base) ? base : (present - 1 + READY_MARGIN > base) ? present - 1 + READY_MARGIN : base;
    endfunction

    function void cycle(longint cycle, logic valid, logic [79:0] data, logic sof, logic eol);
      longint low;
      longint high;
      bit     ready;
      request_t head;

      model.cfg = cfg;
      while (delayed.size() > 0 && delayed[0].due <= cycle) fall_due(delayed.pop_front(), cycle);

      source.release_cycle = longint'(64'h7fff_ffff_ffff_ffff);
      foreach (delayed[n]) begin
        if (delayed[n].frame) begin
          source.release_cycle = delayed[n].due - FRAME_LEAD;
          break;
        end
      end

      // word of a running burst
      if (burst) begin
        if (valid !== 1'b1) fail($sformatf("line %0d: pix_valid low at word %0d, cycle %0d", burst_y, word, cycle));
        check_word(cycle, data, sof, eol);
        words_out++;
        last_word_cycle = cycle;
        word++;
        if (word == LINE_WORDS) begin
          burst = 0;
          lines_done++;
          if (stop_at_frame_end || (!enable && frame_y >= cfg.out_height)) stop(cycle);
        end
        return;
      end

      // drop requests for lines past the end of the frame
      while (waiting.size() > 0 && !waiting[0].frame && frame_y >= cfg.out_height) begin
        void'(waiting.pop_front());
        discarded++;
      end

      if (valid === 1'b1) begin
        if (waiting.size() == 0) fail($sformatf("pix_valid at cycle %0d with no line requested", cycle));
        head = waiting[0];
        start_window(head, low, high, ready);
        if (!ready) fail($sformatf("line %0d started at cycle %0d before source line %0d was complete", frame_y, cycle, model.newest_needed(frame_y)));
        if (cycle < low) fail($sformatf("line %0d started at cycle %0d, %0d cycles early (due %0d)", frame_y, cycle, low - cycle, head.due));
        if (cycle > high) fail($sformatf("line %0d started at cycle %0d, %0d cycles late (due %0d)", frame_y, cycle, cycle - high, head.due));
        void'(waiting.pop_front());
        burst = 1;
        burst_start = cycle;
        burst_y = frame_y;
        frame_y++;
        word = 0;
        previous = 1;
        previous_start = cycle;
        if (cycle > head.due) begin
          underruns++;
          late_lines++;
          counts_changed = cycle;
        end
        if (first_word_cycle < 0) first_word_cycle = cycle;
        render(burst_y, expected);
        if (alternative) render_alternative(burst_y);
        check_word(cycle, data, sof, eol);
        words_out++;
        last_word_cycle = cycle;
        word = 1;
        return;
      end

      if (sof !== 1'b0 || eol !== 1'b0) fail($sformatf("pix_sof or pix_eol high without pix_valid at cycle %0d", cycle));
      if (valid !== 1'b0) fail($sformatf("pix_valid unknown at cycle %0d", cycle));
      if (waiting.size() > 0) begin
        start_window(waiting[0], low, high, ready);
        if (ready && cycle > high)
          fail($sformatf("line %0d not started by cycle %0d (due %0d, source line %0d complete at %0d)", frame_y, high,
                         waiting[0].due, model.newest_needed(frame_y), source.stored_cycle[model.newest_needed(frame_y)]));
      end
    endfunction

    function bit idle();
      return !burst && waiting.size() == 0 && delayed.size() == 0;
    endfunction
  endclass

  // APB SIDE
  // The bench's image of the registers, updated by every accepted write.
  class register_view;
    logic [31:0]    value [int];
    bit             enable;
    real            enable_time;
    config_t        enable_config;           // the configuration that the next arming copies
    bit             coef_manual;             // sweeps keep the model's table themselves
    real            coef_accept_time;
    real            reset_time;
    guillemot_model model;
    panel_checker   panel;

    function new(guillemot_model line_model, panel_checker checker_handle);
      model = line_model;
      panel = checker_handle;
      enable = 0;
      enable_time = -1000.0;
      coef_manual = 0;
      coef_accept_time = -1000.0;
      reset_time = -1000.0;
      clear();
      enable_config = current();
    endfunction

    function void clear();
      logic [31:0] mask;
      value.delete();
      for (int offset = 0; offset < 'h100; offset += 4)
        if (register_access(12'(offset), mask) != ACCESS_NONE) value[offset] = '0;
    endfunction

    function config_t current();
      config_t cfg;
      cfg.src_width = int'(value[SRC_SIZE][11:0]);
      cfg.src_height = int'(value[SRC_SIZE][27:16]);
      cfg.out_height = int'(value[OUT_SIZE][12:0]);
      cfg.hstep = int'(value[HSTEP][15:0]);
      cfg.vstep = int'(value[VSTEP][16:0]);
      cfg.vstart = int'(value[VSTART][27:0]);
      for (int k = 0; k < SLICES; k++) begin
        cfg.slice_first[k] = int'(value[32'(SLICE_FIRST) + 16 * k][11:0]);
        cfg.slice_width[k] = int'(value[32'(SLICE_WIDTH) + 16 * k][8:0]);
        cfg.slice_hstart[k] = int'(value[32'(SLICE_HSTART) + 16 * k][25:0]);
      end
      return cfg;
    endfunction

    function void reset(real now);
      reset_time = now;
      clear();
      if (enable) enable_time = now;
      enable = 0;
      model.coef_address = 0;
      model.coef_lane = 0;
    endfunction

    function void write(logic [11:0] address, logic [31:0] data, real done_time);
      logic [31:0] mask;
      int          word;
      word = int'({address[11:2], 2'b00});
      if (register_access(address, mask) != ACCESS_RW && word != 32'(COEF_DATA)) return;

      if (word == 32'(COEF_DATA)) begin
        coef_accept_time = done_time;
        if (!coef_manual) begin
          model.coef_data_write(data);
          panel.table_version++;
        end
        else if (model.coef_lane >= VTAPS - 1) begin
          model.coef_lane = 0;
          model.coef_address = (model.coef_address + 1) % TABLE_WORDS;
        end
        else begin
          model.coef_lane++;
        end
        value[COEF_ADDR] = {22'd0, 2'(model.coef_lane), 8'(model.coef_address)};
        return;
      end

      value[word] = data & mask;
      if (word == 32'(COEF_ADDR)) model.coef_addr_write(data);
      if (word == 32'(CONTROL) && data[0] != enable) begin
        enable = data[0];
        enable_time = done_time;
        if (enable) enable_config = current();
      end
    endfunction
  endclass

endpackage
