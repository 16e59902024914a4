// Stop, arm and run state of the pixel domain.
module top_pixel_control (
  input  logic clk_pix,
  input  logic reset_n,
  input  logic enable,           // register domain
  input  logic coef_idle,
  input  logic frame_due,
  input  logic frame_finished,
  input  logic burst_idle,
  output logic copy_load,
  output logic arming,
  output logic fill_enabled,
  output logic frame_allowed,
  output logic stopped,
  output logic running,          // to the register domain
  output logic busy              // to the register domain
);

  typedef enum logic [2:0] {
    STOPPED,
    ARMING,
    ARMED,
    RUNNING,
    DRAINING
  } state_t;

  // The copy is taken in the first two arming cycles, and enable must still be seen four cycles
  // later. An APB reset clears enable and the registers at the same edge, and enable_sync shows it
  // within three cycles, so a copy confirmed this way never holds cleared registers.
  localparam logic [2:0] COPY_CYCLES = 3'd2;
  localparam logic [2:0] ARM_LAST    = 3'd5;

  state_t     state;
  logic [2:0] arm_count;
  logic       enable_sync;
  logic       stop_requested;
  logic       stop_now;

  sync_bit u_enable_sync (
    .clk (clk_pix),
    .d   (enable),
    .q   (enable_sync)
  );

  assign stop_now = stop_requested || !enable_sync;

  // STATE
  always_ff @(posedge clk_pix) begin
    if (!reset_n) begin
      state     <= STOPPED;
      arm_count <= '0;
    end else begin
      case (state)
        STOPPED: begin
          arm_count <= '0;
          if (enable_sync && coef_idle) begin
            state <= ARMING;
          end
        end
        ARMING: begin
          arm_count <= arm_count + 3'd1;
          if (!enable_sync) begin
            state <= STOPPED;
          end else if (arm_count == ARM_LAST && coef_idle) begin
            state <= ARMED;
          end else if (arm_count == ARM_LAST) begin
            state <= STOPPED;
          end
        end
        ARMED: begin
          if (!enable_sync) begin
            state <= STOPPED;
          end else if (frame_due) begin
            state <= RUNNING;
          end
        end
        RUNNING: begin
          if (stop_now && (frame_due || frame_finished)) begin
            state <= DRAINING;
          end
        end
        DRAINING: begin
          if (burst_idle) begin
            state <= STOPPED;
          end
        end
        default: state <= STOPPED;
      endcase
    end
  end

  // Once enable has been seen low in a frame, that frame is the last, even if enable returns.
  always_ff @(posedge clk_pix) begin
    if (!reset_n) begin
      stop_requested <= 1'b0;
    end else begin
      stop_requested <= state == RUNNING && stop_now;
    end
  end

  assign copy_load     = state == ARMING && arm_count < COPY_CYCLES;
  assign arming        = state == ARMING;
  assign fill_enabled  = state == ARMED || state == RUNNING || state == DRAINING;
  assign frame_allowed = enable_sync && !stop_requested && (state == ARMED || state == RUNNING);
  assign stopped       = state == STOPPED;

  // STATUS
  always_ff @(posedge clk_pix) begin
    if (!reset_n) begin
      running <= 1'b0;
      busy    <= 1'b1;
    end else begin
      running <= state != STOPPED;
      busy    <= state != STOPPED || enable_sync || !coef_idle;
    end
  end

endmodule
