// Source stream intake with ready pacing, column and line counting, and the fill line state.
module top_source (
  input  logic        clk_pix,
  input  logic        reset_n,

  input  logic        src_valid,
  output logic        src_ready,
  input  logic [29:0] src_data,
  input  logic        src_sof,
  input  logic        src_eol,

  input  logic        fill_enabled,
  input  logic [11:0] src_width,
  input  logic [11:0] width_last,
  input  logic [11:0] height_last,
  input  logic        fill_release,   // the waiting line was taken or discarded

  output logic        awake,
  output logic        pixel_valid,
  output logic [29:0] pixel_data,
  output logic [11:0] pixel_column,
  output logic        pixel_final,    // last column to store in this line
  output logic        fill_ready,
  output logic [11:0] fill_line,
  output logic [1:0]  line_errors
);

  localparam logic [2:0]  WAKE_LAST   = 3'd4;
  localparam logic [3:0]  FILL_SETTLE = 4'd10;
  localparam logic [11:0] COUNT_MAX   = 12'hfff;

  logic [2:0]  wake_count;
  logic        awake_next;
  logic        accept;
  logic [11:0] column_count;
  logic [11:0] column_step;
  logic [11:0] column;
  logic [11:0] line_count;
  logic [11:0] line_step;
  logic        aligned;
  logic        line_kept;
  logic        next_kept;
  logic        height_multi;
  logic        pixel_kept;
  logic        hold_start;
  logic        fill_waiting;
  logic        fill_waiting_next;
  logic [3:0]  settle_count;

  logic        valid_0;
  logic [29:0] data_0;
  logic [11:0] column_0;
  logic        eol_0;
  logic        count_eol_0;
  logic        cut_0;
  logic [11:0] cut_length_0;

  // WAKE-UP
  // src_ready and the line request input open 8 cycles after rst_pix_n rises. The synchronizer
  // and the reset register take 3 of them and this counter the other 5.
  assign awake_next = awake || wake_count == WAKE_LAST;

  always_ff @(posedge clk_pix) begin
    if (!reset_n) begin
      wake_count <= '0;
      awake      <= 1'b0;
    end else begin
      awake <= awake_next;
      if (!awake_next) begin
        wake_count <= wake_count + 3'd1;
      end
    end
  end

  // ACCEPT AND PACING
  assign accept       = src_valid && src_ready;
  assign height_multi = height_last != 12'd0;
  assign pixel_kept   = fill_enabled && (src_sof || line_kept);
  assign hold_start   = accept && src_eol && pixel_kept;

  assign fill_waiting_next = fill_enabled && (hold_start || (fill_waiting && !fill_release));

  always_ff @(posedge clk_pix) begin
    if (!reset_n) begin
      src_ready    <= 1'b0;
      fill_waiting <= 1'b0;
    end else begin
      src_ready    <= awake_next && !fill_waiting_next;
      fill_waiting <= fill_waiting_next;
    end
  end

  // COLUMN AND LINE COUNT
  assign column_step = column_count == COUNT_MAX ? COUNT_MAX : column_count + 12'd1;
  assign line_step   = line_count == COUNT_MAX ? COUNT_MAX : line_count + 12'd1;
  assign column      = src_sof ? 12'd0 : column_count;

  always_ff @(posedge clk_pix) begin
    if (!reset_n) begin
      column_count <= '0;
      line_count   <= '0;
    end else if (accept) begin
      if (src_eol) begin
        column_count <= '0;
      end else if (src_sof) begin
        column_count <= 12'd1;
      end else begin
        column_count <= column_step;
      end

      if (src_sof) begin
        line_count <= src_eol ? 12'd1 : 12'd0;
      end else if (src_eol) begin
        line_count <= line_step;
      end
    end
  end

  // A line is kept from its first pixel if it follows a src_sof and is numbered below SRC_SIZE.height.
  // next_kept lags line_count by a cycle, which is safe because a kept line that ends holds
  // src_ready low for longer than that.
  always_ff @(posedge clk_pix) begin
    if (!reset_n || !fill_enabled) begin
      aligned   <= 1'b0;
      line_kept <= 1'b0;
    end else if (accept && src_sof) begin
      aligned   <= 1'b1;
      line_kept <= !src_eol || height_multi;
    end else if (accept && src_eol) begin
      line_kept <= line_kept && next_kept;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (!reset_n) begin
      next_kept <= 1'b0;
    end else begin
      next_kept <= (accept && src_sof) ? height_multi : line_count < height_last;
    end
  end

  // FILL LINE
  // The line counts as complete only once its last pixel is written in every slice. Ten cycles cover
  // the two source stages, the spine, the fill port and the slice's own entry and write, with five
  // to spare.
  always_ff @(posedge clk_pix) begin
    if (!reset_n) begin
      fill_line    <= '0;
      settle_count <= '0;
    end else if (hold_start) begin
      fill_line    <= src_sof ? 12'd0 : line_count;
      settle_count <= '0;
    end else if (settle_count != FILL_SETTLE) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign fill_ready = fill_waiting && settle_count == FILL_SETTLE;

  // SOURCE REGISTER
  always_ff @(posedge clk_pix) begin
    if (!reset_n) begin
      valid_0     <= 1'b0;
      count_eol_0 <= 1'b0;
      cut_0       <= 1'b0;
    end else begin
      valid_0     <= accept && pixel_kept;
      count_eol_0 <= accept && src_eol && fill_enabled && (aligned || src_sof);
      cut_0       <= accept && src_sof && fill_enabled && aligned && column_count != 12'd0;
    end
  end

  always_ff @(posedge clk_pix) begin
    data_0       <= src_data;
    column_0     <= column;
    eol_0        <= src_eol;
    cut_length_0 <= column_count;
  end

  // WIDTH CHECK
  always_ff @(posedge clk_pix) begin
    if (!reset_n) begin
      pixel_valid <= 1'b0;
      line_errors <= '0;
    end else begin
      pixel_valid <= valid_0 && column_0 <= width_last;
      line_errors <= 2'(count_eol_0 && column_0 != width_last) + 2'(cut_0 && cut_length_0 != src_width);
    end
  end

  always_ff @(posedge clk_pix) begin
    pixel_data   <= data_0;
    pixel_column <= column_0;
    pixel_final  <= eol_0 || column_0 == width_last;
  end

endmodule
