// Horizontal position of each output word and the line bank reads that feed its window.
module slice_phase (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            start_sof,
  input  logic [1:0]      start_vphase,
  input  logic [25:0]     hstart,
  input  logic [15:0]     hstep,
  input  logic [8:0]      width,

  output logic            word_valid,
  output logic            word_sof,
  output logic            word_eol,
  output logic [1:0]      word_channel,
  output logic [4:0]      word_phase,     // {q, p}

  output logic            read_request,   // one cycle after the word
  output logic [7:0]      read_address,

  output logic [3:0][5:0] pick_select     // two cycles after the word, one-hot per tap column
);

  localparam int WORDS = 3840;

  // LINE STATE
  logic        busy_q;
  logic [1:0]  preload_q;   // window words still to read before word 0
  logic [11:0] word_q;
  logic        step;

  assign step = busy_q && (preload_q == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q    <= 1'b0;
      preload_q <= 2'd0;
      word_q    <= 12'd0;
    end else if (start) begin
      busy_q    <= 1'b1;
      preload_q <= 2'd2;
      word_q    <= 12'd0;
    end else if (busy_q) begin
      if (preload_q != 2'd0) begin
        preload_q <= preload_q - 2'd1;
      end else if (word_q == 12'(WORDS - 1)) begin
        busy_q <= 1'b0;
      end else begin
        word_q <= word_q + 12'd1;
      end
    end
  end

  // FRACTION ACCUMULATOR
  // The carry into the integer part is registered, so the integer part is added one stage
  // later and the accumulator holds no 28-bit carry chain.
  logic [15:0] fraction_q;
  logic        carry_q;
  logic        sof_q;
  logic [1:0]  vphase_q;

  always_ff @(posedge clk) begin
    if (start) begin
      fraction_q <= hstart[15:0];
      carry_q    <= 1'b0;
      sof_q      <= start_sof;
      vphase_q   <= start_vphase;
    end else if (step) begin
      {carry_q, fraction_q} <= {1'b0, fraction_q} + {1'b0, hstep};
    end else begin
      carry_q <= 1'b0;
    end
  end

  // WORD STAGE
  logic               token_valid_q;
  logic               token_word_q;
  logic               token_first_q;
  logic               token_last_q;
  logic               token_sof_q;
  logic [1:0]         token_preload_q;
  logic [1:0]         token_channel_q;
  logic [4:0]         token_phase_q;
  logic signed [11:0] column_q;      // x0, integer part of the position

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid_q <= 1'b0;
      token_word_q  <= 1'b0;
    end else begin
      token_valid_q <= busy_q;
      token_word_q  <= step;
    end
  end

  always_ff @(posedge clk) begin
    token_first_q   <= (word_q == 12'd0);
    token_last_q    <= (word_q == 12'(WORDS - 1));
    token_sof_q     <= sof_q;
    token_preload_q <= preload_q;
    token_channel_q <= word_q[1:0];
    token_phase_q   <= {vphase_q, fraction_q[15:13]};
    if (start) begin
      column_q <= 12'(signed'(hstart[25:16]));
    end else begin
      column_q <= column_q + 12'(carry_q);
    end
  end

  assign word_valid   = token_word_q;
  assign word_sof     = token_sof_q && token_first_q;
  assign word_eol     = token_last_q;
  assign word_channel = token_channel_q;
  assign word_phase   = token_phase_q;

  // READ SCHEDULE
  // Word 0 and every word whose first window word steps read the new third window word.
  // The two preload cycles before word 0 read the first and second.
  logic signed [11:0] column_before;   // x0 - 1, the first tap column before clamping
  logic               window_parity;
  logic               window_parity_q; // for the previous word
  logic               read_now;
  logic signed [11:0] read_column;

  assign column_before = column_q - 12'sd1;
  assign window_parity = column_before[1];

  always_ff @(posedge clk) begin
    if (token_word_q) begin
      window_parity_q <= window_parity;
    end
  end

  always_comb begin
    read_now    = 1'b0;
    read_column = column_q + 12'sd3;
    if (token_valid_q && (token_preload_q == 2'd2)) begin
      read_now    = 1'b1;
      read_column = column_q - 12'sd1;
    end else if (token_valid_q && (token_preload_q == 2'd1)) begin
      read_now    = 1'b1;
      read_column = column_q + 12'sd1;
    end else if (token_word_q) begin
      read_now = token_first_q || (window_parity != window_parity_q);
    end
  end

  // TAP COLUMN CLAMPS
  logic [3:0] clamp_low;
  logic [3:0] clamp_high;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      clamp_low[i]  = (column_q < 12'(1 - i));
      clamp_high[i] = (column_q > $signed({3'd0, width}) - 12'(i));
    end
  end

  // ADDRESS STAGE
  logic               read_q;
  logic signed [10:0] read_word_q;
  logic signed [10:0] window_base_q;   // floor((x0 - 1) / 2), the first window word
  logic               column_odd_q;
  logic [3:0]         clamp_low_q;
  logic [3:0]         clamp_high_q;
  logic [7:0]         last_address_q;  // last word of the stored range

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    read_word_q    <= read_column[11:1];
    window_base_q  <= column_before[11:1];
    column_odd_q   <= column_q[0];
    clamp_low_q    <= clamp_low;
    clamp_high_q   <= clamp_high;
    last_address_q <= 8'((width - 9'd1) >> 1);
  end

  assign read_request = read_q;

  always_comb begin
    if (read_word_q < 11'sd0) begin
      read_address = 8'd0;
    end else if (read_word_q > $signed({3'd0, last_address_q})) begin
      read_address = last_address_q;
    end else begin
      read_address = read_word_q[7:0];
    end
  end

  // PICK POSITIONS
  // Pixel k of the six held per tap row is word k/2 of the window, half k mod 2.
  // A clamped tap column reads the first or last stored column, wherever that word sits.
  logic signed [11:0] words_to_end;
  logic [2:0]         low_position;
  logic [2:0]         high_position;
  logic [3:0][2:0]    position;

  assign words_to_end = $signed({4'd0, last_address_q}) - 12'(window_base_q);

  always_comb begin
    if (window_base_q < -11'sd1) begin
      low_position = 3'd4;
    end else begin
      low_position = 3'd2;
    end

    if (words_to_end < 12'sd1) begin
      high_position = {2'd0, ~width[0]};
    end else if (words_to_end == 12'sd1) begin
      high_position = {2'd1, ~width[0]};
    end else begin
      high_position = {2'd2, ~width[0]};
    end

    for (int i = 0; i < 4; i++) begin
      if (clamp_low_q[i]) begin
        position[i] = low_position;
      end else if (clamp_high_q[i]) begin
        position[i] = high_position;
      end else begin
        position[i] = 3'(i) + {2'd0, ~column_odd_q};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      pick_select[i] <= 6'(1) << position[i];
    end
  end

endmodule
