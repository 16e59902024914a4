module phase_error;
  import guillemot_model_pkg::*;

  real worst;
  real sum;
  real squares;
  real worst_register;
  int  count;

  function automatic real magnitude(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  function void clear();
    worst = 0.0;
    sum = 0.0;
    squares = 0.0;
    worst_register = 0.0;
    count = 0;
  endfunction

  // The kernel centre is the phase interval centre, and the register position is what the accumulator holds.
  function void add(real centre, real position, real exact);
    worst = (magnitude(centre - exact) > worst) ? magnitude(centre - exact) : worst;
    worst_register = (magnitude(position - exact) > worst_register) ? magnitude(position - exact) : worst_register;
    sum += centre - exact;
    squares += (centre - exact) * (centre - exact);
    count++;
  endfunction

  // A mean equal to the maximum is a shift of the whole picture, and a mean of zero is jitter between neighbours.
  function void print(string mode, string axis, string unit);
    $display("%-3s %-10s  max %8.5f  rms %8.5f  mean %8.5f  %-7s  register rounding max %8.5f", mode, axis, worst,
             $sqrt(squares / count), sum / count, unit, worst_register);
  endfunction

  task automatic report(string mode, int src_width, int src_height, int scale);
    guillemot_model model;
    word_info_t info;
    real exact;

    model = new();
    model.cfg = standard_config(src_width, src_height, scale);

    // horizontal
    clear();
    for (int k = 0; k < SLICES; k++)
      for (int j = 0; j < LINE_WORDS; j++) begin
        model.render_word(k, j, 0, info);
        exact = ((960 * k + j / 4) + (2 * (j % 4) + 1) / 8.0) * src_width / real'(PANEL_WIDTH) - 0.5;
        add(model.cfg.slice_first[k] + info.column + info.hphase / 8.0 + 1.0 / 16.0,
            model.cfg.slice_first[k] + info.position / 65536.0, exact);
      end
    print(mode, "horizontal", "columns");

    // vertical
    clear();
    for (int y = 0; y < model.cfg.out_height; y++) begin
      model.render_word(0, 0, y, info);
      exact = (y + 0.5) * src_height / real'(model.cfg.out_height) - 0.5;
      add(info.line + info.vphase / 4.0 + 1.0 / 8.0, info.vposition / 65536.0, exact);
    end
    print(mode, "vertical", "lines");
  endtask

  initial begin
    report("2x", 3840, 2160, 2);
    report("4x", 1920, 1080, 4);
    $finish;
  end

endmodule
