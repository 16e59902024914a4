// Output line sequencer: line requests, line starts, bank rotation and the vertical position.
module top_sequencer #(
  parameter int  VTAPS     = 3,
  parameter int  DUE_DELAY = 39,   // request register to due, so the first word leaves 64 cycles after the request
  localparam int EDGE_BITS = $clog2(VTAPS)
) (
  input  logic                           clk_pix,
  input  logic                           reset_n,
  input  logic                           awake,

  input  logic                           pix_line_req,
  input  logic                           pix_frame_req,

  input  logic                           frame_allowed,
  input  logic                           stopped,
  input  logic [12:0]                    out_height,
  input  logic [16:0]                    vstep,
  input  logic [27:0]                    vstart,
  input  logic [11:0]                    height_last,

  input  logic                           fill_ready,
  input  logic [11:0]                    fill_line,
  output logic                           fill_release,

  output logic                           frame_due,
  output logic                           frame_finished,
  output logic                           burst_idle,
  output logic                           underrun,

  output logic                           seq_start,
  output logic                           seq_sof,
  output logic                           seq_rotate,
  output logic [1:0]                     seq_vphase,
  output logic [EDGE_BITS*VTAPS-1:0]     seq_edge
);

  localparam int          CENTER       = (VTAPS - 1) / 2;
  localparam logic [11:0] LINE_SPACING = 12'd3856;
  localparam logic [11:0] SINCE_MAX    = 12'hfff;
  localparam logic [3:0]  QUEUE_MAX    = 4'd15;

  // A frame request realigns the banks this many cycles before it is due, so that line 0 can be
  // taken into the ring and set up in time to start on its due cycle.
  localparam int          FRAME_LEAD   = 16;

  // A rotation makes the oldest tap bank the fill bank. A slice reads that bank until 3844 cycles
  // after it takes seq_start, and writes the next fill line no earlier than 6 cycles after it takes
  // seq_rotate. Rotations therefore wait 3848 cycles, 9 more than needed, which still leaves 8 cycles
  // for the line setup to settle before the next line may start.
  localparam logic [11:0] ROTATE_GUARD = 12'd3848;

  logic                             request_in;
  logic                             frame_in;
  logic [DUE_DELAY-1:0]             request_delay;
  logic [DUE_DELAY-1:0]             frame_delay;
  logic                             due;
  logic                             plain_due;

  logic [3:0]                       queue_count;
  logic                             queue_empty;
  logic                             queue_full;
  logic [12:0]                      lines_left;
  logic                             lines_available;
  logic                             lines_remain;
  logic                             frame_active;
  logic                             first_line;
  logic                             admit;
  logic                             start;

  logic                             held_none;
  logic [11:0]                      newest;
  logic [11:0]                      newest_next;
  logic                             decide;
  logic                             take;
  logic                             discard;

  logic [11:0]                      since_start;
  logic                             spacing_ok;
  logic                             rotate_ok;

  logic [16:0]                      position_low;
  logic [12:0]                      position_high;
  logic                             position_carry;
  logic [13:0]                      position_line;   // integer part L of VSTART + y * VSTEP
  logic [2:0]                       settle;
  logic                             setup_valid;
  logic [VTAPS-1:0][14:0]           row_raw;
  logic [VTAPS-1:0][11:0]           row_line;
  logic [EDGE_BITS*VTAPS-1:0]       edge_setup;
  logic                             need_line;
  logic                             lines_ready;
  logic                             fill_match;

  // REQUEST DELAY LINE
  always_ff @(posedge clk_pix) begin
    if (!reset_n) begin
      request_in    <= 1'b0;
      frame_in      <= 1'b0;
      request_delay <= '0;
      frame_delay   <= '0;
    end else begin
      request_in    <= pix_line_req && awake;
      frame_in      <= pix_line_req && pix_frame_req && awake;
      request_delay <= {request_delay[DUE_DELAY-2:0], request_in};
      frame_delay   <= {frame_delay[DUE_DELAY-2:0], frame_in};
    end
  end

  assign due       = request_delay[DUE_DELAY-1];
  assign frame_due = request_delay[DUE_DELAY-1-FRAME_LEAD] && frame_delay[DUE_DELAY-1-FRAME_LEAD];
  assign plain_due = due;

  // LINE START
  assign lines_remain   = lines_available || !queue_empty;
  assign frame_finished = frame_active && !lines_remain;
  assign setup_valid     = settle == 3'd4;

  assign admit = plain_due && frame_active && lines_available && !queue_full;
  assign start = (!queue_empty || admit) && !frame_due && frame_active
                 && setup_valid && lines_ready && spacing_ok;

  // FILL LINE DECISION
  assign decide  = fill_ready && !fill_release && !frame_due && setup_valid
                   && need_line && frame_active && lines_remain;
  assign take    = decide && fill_match && rotate_ok;
  assign discard = decide && !fill_match;

  // FRAME AND QUEUE
  always_ff @(posedge clk_pix) begin
    if (!reset_n || stopped) begin
      frame_active    <= 1'b0;
      first_line      <= 1'b0;
      queue_count     <= '0;
      queue_empty     <= 1'b1;
      queue_full      <= 1'b0;
      lines_left      <= '0;
      lines_available <= 1'b0;
    end else if (frame_due) begin
      frame_active    <= frame_allowed;
      first_line      <= frame_allowed;
      queue_count     <= 4'd0;
      queue_empty     <= 1'b1;
      queue_full      <= 1'b0;
      lines_left      <= frame_allowed ? out_height : 13'd0;
      lines_available <= frame_allowed && out_height != 13'd0;
    end else begin
      if (admit && !start) begin
        queue_count <= queue_count + 4'd1;
        queue_empty <= 1'b0;
        queue_full  <= queue_count == QUEUE_MAX - 4'd1;
      end else if (start && !admit) begin
        queue_count <= queue_count - 4'd1;
        queue_empty <= queue_count == 4'd1;
        queue_full  <= 1'b0;
      end

      if (admit) begin
        lines_left      <= lines_left - 13'd1;
        lines_available <= lines_left != 13'd1;
      end

      if (start) begin
        first_line <= 1'b0;
      end
    end
  end

  // BANK CONTENTS
  always_ff @(posedge clk_pix) begin
    if (!reset_n || stopped || frame_due) begin
      held_none <= 1'b1;
    end else if (take) begin
      held_none <= 1'b0;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (!reset_n) begin
      newest      <= '0;
      newest_next <= '0;
    end else if (take) begin
      newest      <= fill_line;
      newest_next <= fill_line + 12'd1;
    end
  end

  // LINE SPACING
  // The flags hold once reached, so the start decision only clears them.
  always_ff @(posedge clk_pix) begin
    if (!reset_n) begin
      since_start <= SINCE_MAX;
      spacing_ok  <= 1'b1;
      rotate_ok   <= 1'b1;
      burst_idle  <= 1'b1;
    end else if (start) begin
      since_start <= 12'd1;
      spacing_ok  <= 1'b0;
      rotate_ok   <= 1'b0;
      burst_idle  <= 1'b0;
    end else begin
      if (since_start != SINCE_MAX) begin
        since_start <= since_start + 12'd1;
      end
      spacing_ok <= spacing_ok || since_start == LINE_SPACING - 12'd1;
      rotate_ok  <= rotate_ok || since_start == ROTATE_GUARD - 12'd1;
      burst_idle <= burst_idle || since_start == SINCE_MAX - 12'd1;
    end
  end

  // VERTICAL POSITION
  // The upper bits take the carry one cycle after the lower bits add VSTEP, to keep the adder short.
  // Line starts are far enough apart that the carry is always in before the next one.
  always_ff @(posedge clk_pix) begin
    if (!reset_n) begin
      position_low   <= '0;
      position_high  <= '0;
      position_carry <= 1'b0;
    end else if (frame_due && frame_allowed) begin
      position_low   <= vstart[16:0];
      position_high  <= 13'($signed(vstart[27:17]));
      position_carry <= 1'b0;
    end else if (start) begin
      {position_carry, position_low} <= {1'b0, position_low} + {1'b0, vstep};
    end else if (position_carry) begin
      position_high  <= position_high + 13'd1;
      position_carry <= 1'b0;
    end
  end

  assign position_line = {position_high, position_low[16]};

  // The line setup below takes four cycles after each change of position or bank contents.
  always_ff @(posedge clk_pix) begin
    if (!reset_n || frame_due || start || take) begin
      settle <= '0;
    end else if (!setup_valid) begin
      settle <= settle + 3'd1;
    end
  end

  // LINE SETUP: TAP LINES AND RING POSITIONS
  // The newest line held sits at ring position VTAPS - 1, and row r is N - l(r) lines older.
  for (genvar r = 0; r < VTAPS; r++) begin : g_row
    always_ff @(posedge clk_pix) begin
      row_raw[r] <= 15'($signed(position_line)) + 15'(r - CENTER);
    end

    always_ff @(posedge clk_pix) begin
      if (row_raw[r][14]) begin
        row_line[r] <= '0;
      end else if (row_raw[r] > {3'd0, height_last}) begin
        row_line[r] <= height_last;
      end else begin
        row_line[r] <= row_raw[r][11:0];
      end
    end

    always_ff @(posedge clk_pix) begin
      edge_setup[EDGE_BITS*r +: EDGE_BITS] <= EDGE_BITS'(3'(VTAPS - 1) - 3'(row_line[VTAPS-1] - row_line[r]));
    end
  end

  always_ff @(posedge clk_pix) begin
    if (!reset_n) begin
      need_line  <= 1'b0;
      lines_ready <= 1'b0;
      fill_match <= 1'b0;
    end else begin
      need_line  <= held_none || newest < row_line[VTAPS-1];
      lines_ready <= !held_none && newest == row_line[VTAPS-1];
      fill_match <= held_none ? fill_line == 12'd0 : fill_line == newest_next;
    end
  end

  // OUTPUTS
  always_ff @(posedge clk_pix) begin
    if (!reset_n) begin
      seq_start    <= 1'b0;
      seq_sof      <= 1'b0;
      seq_rotate   <= 1'b0;
      fill_release <= 1'b0;
      underrun     <= 1'b0;
    end else begin
      seq_start    <= start;
      seq_sof      <= start && first_line;
      seq_rotate   <= take;
      fill_release <= take || discard;
      underrun     <= start && !queue_empty;
    end
  end

  always_ff @(posedge clk_pix) begin
    seq_vphase <= position_low[15:14];
    seq_edge   <= edge_setup;
  end

endmodule
