// Window register of three words per tap row, column pick, white and luma.
module slice_window #(
  parameter int VTAPS = 3
) (
  input  logic                          clk,
  input  logic                          scan_en,

  input  logic                          row_load,
  input  logic [VTAPS-1:0][59:0]        row_data,

  input  logic [3:0][5:0]               pick_select,
  input  logic [1:0]                    channel,

  output logic [VTAPS-1:0][3:0][9:0]    sample,
  output logic [VTAPS-1:0][3:0][9:0]    luma
);

  // WINDOW REGISTER
  // The window loads only after a read, one cycle in sixteen at 2x, so each row runs on a gated
  // clock and the ring select drives the flops with no hold multiplexer behind it.
  logic [VTAPS-1:0][5:0][29:0] held;

  for (genvar r = 0; r < VTAPS; r++) begin : g_row
    logic              row_clock;
    logic [2:0][59:0]  word_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_load),
      .test_enable (scan_en),
      .clk_gated   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      word_q[0] <= word_q[1];
      word_q[1] <= word_q[2];
      word_q[2] <= row_data[r];
    end

    assign held[r] = word_q;
  end

  // COLUMN PICK AND COLOUR
  for (genvar r = 0; r < VTAPS; r++) begin : g_pick_row
    for (genvar i = 0; i < 4; i++) begin : g_pick
      logic [6:0][29:0] picked;   // OR of the held pixels below the index
      logic [9:0]       red;
      logic [9:0]       green;
      logic [9:0]       blue;
      logic [9:0]       white;
      logic [11:0]      weighted;
      logic [9:0]       sample_next;

      assign picked[0] = '0;

      for (genvar k = 0; k < 6; k++) begin : g_held
        assign picked[k + 1] = picked[k] | ({30{pick_select[i][k]}} & held[r][k]);
      end

      assign red   = picked[6][29:20];
      assign green = picked[6][19:10];
      assign blue  = picked[6][9:0];

      // white from three compares in parallel
      always_comb begin
        if ((red <= green) && (red <= blue)) begin
          white = red;
        end else if (green <= blue) begin
          white = green;
        end else begin
          white = blue;
        end
      end

      assign weighted = {2'd0, red} + {1'd0, green, 1'b0} + {2'd0, blue};

      always_comb begin
        case (channel)
          2'd0:    sample_next = red;
          2'd1:    sample_next = green;
          2'd2:    sample_next = blue;
          default: sample_next = white;
        endcase
      end

      always_ff @(posedge clk) begin
        sample[r][i] <= sample_next;
        luma[r][i]   <= weighted[11:2];
      end
    end
  end

endmodule
