package guillemot_model_pkg;

  // SIZES
  localparam int VTAPS = 3;
  localparam int CENTRE = (VTAPS - 1) / 2;
  localparam int SLICES = 8;
  localparam int LINE_WORDS = 3840;
  localparam int PANEL_WIDTH = 7680;
  localparam int TABLE_WORDS = 256;
  localparam int APRON = 4;
  localparam int UNIT_GAIN = 64;

  // TYPES
  typedef logic [32*VTAPS-1:0] coef_word_t;
  typedef coef_word_t coef_table_t [TABLE_WORDS];
  typedef logic [9:0] line_words_t [SLICES][LINE_WORDS];

  // Fields hold register values, and the model applies the register field widths.
  typedef struct {
    int src_width;
    int src_height;
    int out_height;
    int hstep;
    int vstep;
    int vstart;
    int slice_first [SLICES];
    int slice_width [SLICES];
    int slice_hstart [SLICES];
  } config_t;

  typedef struct {
    longint position;                   // x, 16 fraction bits
    int     column;                     // x0
    int     hphase;                     // p
    longint vposition;                  // v, 16 fraction bits
    int     line;                       // L
    int     vphase;                     // q
    int     channel;
    int     rows [VTAPS];               // source lines
    int     columns [4];                // local columns
    int     samples [VTAPS][4];
    int     luma [4][4];
    int     gradients [4];              // gh, gv, gd, ga
    int     direction;
    int     strength;
    int     iso_address;
    int     dir_address;
    int     blend [VTAPS][4];
    longint accumulator;
    int     value;
    bit     known;
  } word_info_t;

  // ARITHMETIC HELPERS
  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint sign_field(int value, int bits);
    longint field;
    field = longint'(value) & ((longint'(1) << bits) - 1);
    if (((field >> (bits - 1)) & 1) != 0) field = field - (longint'(1) << bits);
    return field;
  endfunction

  function automatic longint floor_div(longint numerator, longint denominator);
    longint quotient;
    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0))) quotient = quotient - 1;
    return quotient;
  endfunction

  // Halves round up (towards plus infinity).
  function automatic longint nearest(longint numerator, longint denominator);
    return floor_div(2 * numerator + denominator, 2 * denominator);
  endfunction

  function automatic int distance(int a, int b);
    return (a > b) ? a - b : b - a;
  endfunction

  // COEFFICIENT WORDS
  function automatic int coef(coef_word_t word, int row, int column);
    logic signed [7:0] value;
    value = word[32*row + 8*column +: 8];
    return int'(value);
  endfunction

  function automatic coef_word_t pack_kernel(int kernel [VTAPS][4]);
    coef_word_t word;
    word = '0;
    for (int r = 0; r < VTAPS; r++)
      for (int i = 0; i < 4; i++)
        word[32*r + 8*i +: 8] = 8'(kernel[r][i]);
    return word;
  endfunction

  function automatic logic [31:0] lane_data(coef_word_t word, int lane);
    return word[32*lane +: 32];
  endfunction

  function automatic int table_address(int set, int vphase, int hphase);
    return set * 32 + vphase * 8 + hphase;
  endfunction

  // REGISTER IMAGE
  function automatic logic [31:0] register_value(config_t cfg, int offset);
    logic [31:0] value;
    int k;
    value = '0;
    case (offset)
      'h008: begin
        value[11:0] = 12'(cfg.src_width);
        value[27:16] = 12'(cfg.src_height);
      end
      'h00C: value[12:0] = 13'(cfg.out_height);
      'h010: value[15:0] = 16'(cfg.hstep);
      'h014: value[16:0] = 17'(cfg.vstep);
      'h018: value[27:0] = 28'(cfg.vstart);
      default: begin
        if (offset >= 'h40 && offset < 'h40 + 16 * SLICES) begin
          k = (offset - 'h40) / 16;
          case ((offset - 'h40) % 16)
            0: value[11:0] = 12'(cfg.slice_first[k]);
            4: value[8:0] = 9'(cfg.slice_width[k]);
            8: value[25:0] = 26'(cfg.slice_hstart[k]);
            default: value = '0;
          endcase
        end
      end
    endcase
    return value;
  endfunction

  // STANDARD MODE
  // Slice k owns the source columns under its 960 panel columns (src_width / 8 of them, 480 at 2x and 240 at 4x)
  // and keeps APRON more on each side, clipped to the picture. Every step and start is rounded to the nearest
  // 1/65536, and the standard 2x (3840 x 2160) and 4x (1920 x 1080) values come out exact.
  function automatic config_t standard_config(int src_width, int src_height, int scale);
    config_t cfg;
    int own_first;
    int own_last;
    int first;
    int last;

    cfg.src_width = src_width;
    cfg.src_height = src_height;
    cfg.out_height = src_height * scale;

    // source columns per subpixel
    cfg.hstep = int'(nearest(longint'(src_width) * 65536, longint'(4 * PANEL_WIDTH)));

    // line centres at y + 1/2 in both grids
    cfg.vstep = int'(nearest(65536, longint'(scale)));
    cfg.vstart = int'(nearest(32768 - 32768 * longint'(scale), longint'(scale)));

    for (int k = 0; k < SLICES; k++) begin
      own_first = k * src_width / SLICES;
      own_last = (k + 1) * src_width / SLICES - 1;
      first = (own_first < APRON) ? 0 : own_first - APRON;
      last = (own_last + APRON >= src_width) ? src_width - 1 : own_last + APRON;
      cfg.slice_first[k] = first;
      cfg.slice_width[k] = last - first + 1;

      // word 0 is subpixel 0 of panel column 960k, centred at 960k + 1/8
      cfg.slice_hstart[k] = int'(nearest((longint'(k * PANEL_WIDTH + 1) * longint'(src_width)
                                          - longint'(4 * PANEL_WIDTH)) * 16 - longint'(first) * 65536 * 15, 15));
    end
    return cfg;
  endfunction

  // KERNEL DESIGN
  function automatic real cubic(real t);
    real a;
    real u;
    a = -0.5;
    u = (t < 0.0) ? -t : t;
    if (u <= 1.0) return (a + 2.0) * u * u * u - (a + 3.0) * u * u + 1.0;
    if (u < 2.0) return a * u * u * u - 5.0 * a * u * u + 8.0 * a * u - 4.0 * a;
    return 0.0;
  endfunction

  function automatic real tent(real t);
    real u;
    u = (t < 0.0) ? -t : t;
    return (u < 1.0) ? 1.0 - u : 0.0;
  endfunction

  // Largest remainder rounding, so the integer kernel sums to exactly UNIT_GAIN.
  function automatic void quantize(real weights [VTAPS][4], output int kernel [VTAPS][4]);
    real total;
    real target [VTAPS][4];
    int  sum;
    int  best_row;
    int  best_column;
    real best;
    real error;
    int  step;

    total = 0.0;
    foreach (weights[r, i]) total += weights[r][i];

    sum = 0;
    foreach (weights[r, i]) begin
      target[r][i] = weights[r][i] * UNIT_GAIN / total;
      kernel[r][i] = int'($floor(target[r][i] + 0.5));
      sum += kernel[r][i];
    end

    while (sum != UNIT_GAIN) begin
      step = (sum < UNIT_GAIN) ? 1 : -1;
      best = -1.0e9;
      best_row = 0;
      best_column = 0;
      foreach (target[r, i]) begin
        error = (target[r][i] - kernel[r][i]) * step;
        if (error > best) begin
          best = error;
          best_row = r;
          best_column = i;
        end
      end
      kernel[best_row][best_column] += step;
      sum += step;
    end
  endfunction

  // Set 0 is a separable cubic. A direction set runs a cubic along each grid line parallel to its direction,
  // normalized over the taps that the window holds on that line, and blends the two lines nearest the sample
  // linearly. Phases are designed for the centre of their interval.
  function automatic void design_kernel(int set, int vphase, int hphase, output int kernel [VTAPS][4]);
    real fx;
    real fy;
    real dx;
    real dy;
    real along [VTAPS][4];
    real across [VTAPS][4];
    int  group [VTAPS][4];
    real group_sum [-VTAPS-4:VTAPS+4];
    real weights [VTAPS][4];

    fx = hphase / 8.0 + 1.0 / 16.0;
    fy = vphase / 4.0 + 1.0 / 8.0;

    // tap offsets from the sample
    foreach (weights[r, i]) begin
      dx = (i - 1) - fx;
      dy = (r - CENTRE) - fy;
      case (set)
        1: begin
          along[r][i] = dx;
          across[r][i] = dy;
          group[r][i] = r;
        end
        2: begin
          along[r][i] = dy;
          across[r][i] = dx;
          group[r][i] = i;
        end
        3: begin
          along[r][i] = (dx + dy) / 2.0;
          across[r][i] = dx - dy;
          group[r][i] = (i - 1) - (r - CENTRE);
        end
        4: begin
          along[r][i] = (dx - dy) / 2.0;
          across[r][i] = dx + dy;
          group[r][i] = (i - 1) + (r - CENTRE);
        end
        default: begin
          along[r][i] = dx;
          across[r][i] = dy;
          group[r][i] = 0;
        end
      endcase
    end

    // weights
    if (set == 0) begin
      foreach (weights[r, i]) weights[r][i] = cubic(along[r][i]) * cubic(across[r][i]);
    end
    else begin
      foreach (group_sum[g]) group_sum[g] = 0.0;
      foreach (weights[r, i]) group_sum[group[r][i]] += cubic(along[r][i]);
      foreach (weights[r, i])
        weights[r][i] = cubic(along[r][i]) / group_sum[group[r][i]] * tent(across[r][i]);
    end

    quantize(weights, kernel);
  endfunction

  // STANDARD AND TEST TABLES
  function automatic void standard_table(output coef_table_t kernels);
    int kernel [VTAPS][4];
    foreach (kernels[a]) kernels[a] = '0;
    // One loop over all 160 words, because nested short loops are unrolled by Verilator into very large code.
    for (int word = 0; word < 160; word++) begin
      design_kernel(word / 32, (word / 8) % 4, word % 8, kernel);
      kernels[table_address(word / 32, (word / 8) % 4, word % 8)] = pack_kernel(kernel);
    end
  endfunction

  // Every word passes the window pixel at (row, column) unchanged.
  function automatic void copy_table(int row, int column, output coef_table_t kernels);
    int kernel [VTAPS][4];
    foreach (kernel[r, i]) kernel[r][i] = (r == row && i == column) ? UNIT_GAIN : 0;
    foreach (kernels[a]) kernels[a] = pack_kernel(kernel);
  endfunction

  // Random coefficients over the full signed range, or small random kernels that sum to UNIT_GAIN. The generator is
  // local to keep the caller's random state untouched.
  function automatic void random_table(int seed, bit unit_gain, output coef_table_t kernels);
    int unsigned state;
    int kernel [VTAPS][4];
    int sum;
    int tap;

    state = 32'(seed) ^ 32'h9e3779b9;
    if (state == 0) state = 1;
    foreach (kernels[a]) begin
      foreach (kernel[r, i]) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        kernel[r][i] = int'(state % 256) - 128;
        if (unit_gain) kernel[r][i] = kernel[r][i] / 8;
      end

      // spread the difference to UNIT_GAIN over the taps in turn
      if (unit_gain) begin
        sum = 0;
        foreach (kernel[r, i]) sum += kernel[r][i];
        tap = 0;
        while (sum != UNIT_GAIN) begin
          if (sum < UNIT_GAIN) begin
            kernel[tap / 4][tap % 4]++;
            sum++;
          end
          else begin
            kernel[tap / 4][tap % 4]--;
            sum--;
          end
          tap = (tap + 1) % (4 * VTAPS);
        end
      end

      kernels[a] = pack_kernel(kernel);
    end
  endfunction

  // MODEL
  class guillemot_model;
    config_t      cfg;
    logic [29:0]  frame [][];                  // [line][column], each line as long as it was received
    coef_table_t  kernels;
    bit           written [TABLE_WORDS];
    bit           known [SLICES][LINE_WORDS];  // set by render_line
    int           unknown_words;
    logic [31:0]  staging [VTAPS];
    bit           staged [VTAPS];
    int           coef_address;                // COEF_ADDR.address
    int           coef_lane;                   // COEF_ADDR.lane

    function new();
      foreach (kernels[a]) kernels[a] = '0;
      foreach (written[a]) written[a] = 0;
      coef_reset();
      coef_address = 0;
      coef_lane = 0;
      unknown_words = 0;
    endfunction

    // COEFFICIENT LOAD
    function void coef_lane_write(int address, int lane, logic [31:0] data);
      bit complete;
      if (lane >= VTAPS)
        return;
      staging[lane] = data;
      staged[lane] = 1;
      complete = 1;
      foreach (staged[r]) complete &= staged[r];
      if (complete) begin
        foreach (staging[r]) kernels[address % TABLE_WORDS][32*r +: 32] = staging[r];
        written[address % TABLE_WORDS] = 1;
        foreach (staged[r]) staged[r] = 0;
      end
    endfunction

    // A pixel reset discards the lanes collected so far and keeps the table.
    function void coef_reset();
      foreach (staging[r]) staging[r] = '0;
      foreach (staged[r]) staged[r] = 0;
    endfunction

    function void coef_addr_write(logic [31:0] value);
      coef_address = int'(value[7:0]);
      coef_lane = int'(value[9:8]);
    endfunction

    function void coef_data_write(logic [31:0] data);
      coef_lane_write(coef_address, coef_lane, data);
      if (coef_lane >= VTAPS - 1) begin
        coef_lane = 0;
        coef_address = (coef_address + 1) % TABLE_WORDS;
      end
      else begin
        coef_lane = coef_lane + 1;
      end
    endfunction

    function void load_table(coef_table_t source);
      foreach (kernels[a]) begin
        kernels[a] = source[a];
        written[a] = 1;
      end
    endfunction

    // SOURCE FRAME
    function void new_frame(int width, int height);
      frame = new[height];
      foreach (frame[l]) begin
        frame[l] = new[width];
        foreach (frame[l][c]) frame[l][c] = '0;
      end
    endfunction

    // A pixel that never reached the banks clears present, because the bank still holds older data there. This
    // covers columns past SRC_SIZE.width or past the received length of a short line, and lines the frame lacks.
    function logic [29:0] fetch(int k, int line, int column, inout bit present);
      int global_column;
      global_column = (cfg.slice_first[k] & 'hfff) + column;
      if (column < 0 || column >= (cfg.slice_width[k] & 'h1ff) || line < 0 || line >= frame.size()
          || line >= (cfg.src_height & 'hfff) || global_column >= frame[line].size()
          || global_column >= (cfg.src_width & 'hfff)) begin
        present = 0;
        return '0;
      end
      return frame[line][global_column];
    endfunction

    // LINE SEQUENCE
    function longint vertical_position(int y);
      return sign_field(cfg.vstart, 28) + longint'(y) * (longint'(cfg.vstep) & 'h1ffff);
    endfunction

    function int vertical_line(int y);
      return int'(vertical_position(y) >>> 16);
    endfunction

    function int oldest_needed(int y);
      return clamp(vertical_line(y) - CENTRE, 0, (cfg.src_height & 'hfff) - 1);
    endfunction

    function int newest_needed(int y);
      return clamp(vertical_line(y) + VTAPS - 1 - CENTRE, 0, (cfg.src_height & 'hfff) - 1);
    endfunction

    function bit reads_line(int y, int line);
      return line >= oldest_needed(y) && line <= newest_needed(y);
    endfunction

    // DATA PATH
    function void render_word(int k, int j, int y, output word_info_t info);
      int     width;
      int     height;
      logic [29:0] pixel;
      int     red;
      int     green;
      int     blue;
      int     white;
      int     tap_luma [VTAPS][4];
      int     gmax;
      int     gmin;
      int     luma [4][4];

      width = cfg.slice_width[k] & 'h1ff;
      height = cfg.src_height & 'hfff;
      info.known = 1;

      // positions and phases
      info.position = sign_field(cfg.slice_hstart[k], 26) + longint'(j) * (longint'(cfg.hstep) & 'hffff);
      info.column = int'(info.position >>> 16);
      info.hphase = int'((info.position >>> 13) & 7);
      info.vposition = vertical_position(y);
      info.line = int'(info.vposition >>> 16);
      info.vphase = int'((info.vposition >>> 14) & 3);
      info.channel = j % 4;

      // window
      foreach (info.rows[r]) info.rows[r] = clamp(info.line - CENTRE + r, 0, height - 1);
      foreach (info.columns[i]) info.columns[i] = clamp(info.column - 1 + i, 0, width - 1);
      for (int r = 0; r < VTAPS; r++)
        for (int i = 0; i < 4; i++) begin
          pixel = fetch(k, info.rows[r], info.columns[i], info.known);
          red = int'(pixel[29:20]);
          green = int'(pixel[19:10]);
          blue = int'(pixel[9:0]);
          white = (red < green) ? red : green;
          white = (blue < white) ? blue : white;
          tap_luma[r][i] = (red + 2 * green + blue) >> 2;
          case (info.channel)
            0: info.samples[r][i] = red;
            1: info.samples[r][i] = green;
            2: info.samples[r][i] = blue;
            default: info.samples[r][i] = white;
          endcase
        end

      // gradients
      foreach (luma[a, b]) luma[a][b] = tap_luma[clamp(CENTRE - 1 + a, 0, VTAPS - 1)][b];
      info.luma = luma;
      info.gradients[0] = distance(luma[1][0], luma[1][1]) + distance(luma[1][1], luma[1][2])
                        + distance(luma[1][2], luma[1][3]) + distance(luma[2][0], luma[2][1])
                        + distance(luma[2][1], luma[2][2]) + distance(luma[2][2], luma[2][3]);
      info.gradients[1] = distance(luma[0][1], luma[1][1]) + distance(luma[1][1], luma[2][1])
                        + distance(luma[2][1], luma[3][1]) + distance(luma[0][2], luma[1][2])
                        + distance(luma[1][2], luma[2][2]) + distance(luma[2][2], luma[3][2]);
      info.gradients[2] = 2 * distance(luma[1][1], luma[2][2])
                        + distance(luma[0][1], luma[1][2]) + distance(luma[1][2], luma[2][3])
                        + distance(luma[1][0], luma[2][1]) + distance(luma[2][1], luma[3][2]);
      info.gradients[3] = 2 * distance(luma[1][2], luma[2][1])
                        + distance(luma[0][2], luma[1][1]) + distance(luma[1][1], luma[2][0])
                        + distance(luma[1][3], luma[2][2]) + distance(luma[2][2], luma[3][1]);

      // direction and strength
      info.direction = 0;
      gmax = info.gradients[0];
      gmin = info.gradients[0];
      for (int g = 1; g < 4; g++) begin
        if (info.gradients[g] < gmin) begin
          gmin = info.gradients[g];
          info.direction = g;
        end
        if (info.gradients[g] > gmax) gmax = info.gradients[g];
      end
      info.strength = ((gmax - gmin) >> 4 > 15) ? 15 : (gmax - gmin) >> 4;

      // coefficients and blend
      info.iso_address = table_address(0, info.vphase, info.hphase);
      info.dir_address = table_address(1 + info.direction, info.vphase, info.hphase);
      info.known &= written[info.iso_address] & written[info.dir_address];
      foreach (info.blend[r, i])
        info.blend[r][i] = (16 - info.strength) * coef(kernels[info.iso_address], r, i)
                         + info.strength * coef(kernels[info.dir_address], r, i);

      // filter
      info.accumulator = 0;
      foreach (info.blend[r, i]) info.accumulator += longint'(info.samples[r][i]) * info.blend[r][i];
      info.value = clamp(int'((info.accumulator + 512) >>> 10), 0, 1023);
    endfunction

    function void render_line(int y, output line_words_t words);
      word_info_t info;
      unknown_words = 0;
      for (int k = 0; k < SLICES; k++)
        for (int j = 0; j < LINE_WORDS; j++) begin
          render_word(k, j, y, info);
          words[k][j] = 10'(info.value);
          known[k][j] = info.known;
          if (!info.known) unknown_words++;
        end
    endfunction

  endclass

endpackage
