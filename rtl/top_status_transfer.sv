// Line counters of the pixel domain and the status they present in the register domain.
module top_status_transfer (
  input  logic        clk_pix,
  input  logic        pixel_reset_n,
  input  logic        clear,         // scaler armed
  input  logic        underrun,
  input  logic [1:0]  line_errors,
  input  logic        running,
  input  logic        busy,

  input  logic        clk_apb,
  input  logic        apb_reset_n,
  output logic [31:0] line_counts,   // {errors, underruns}
  output logic        running_sync,
  output logic        busy_sync
);

  localparam logic [4:0] GUARD_LAST = 5'd31;

  logic [15:0] underrun_count;
  logic [15:0] error_count;
  logic [16:0] error_sum;
  logic [4:0]  guard_count;
  logic        guard_done;
  logic [31:0] hold;
  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;

  // COUNTERS
  assign error_sum = {1'b0, error_count} + 17'(line_errors);

  always_ff @(posedge clk_pix) begin
    if (!pixel_reset_n || clear) begin
      underrun_count <= '0;
      error_count    <= '0;
    end else begin
      if (underrun && underrun_count != 16'hffff) begin
        underrun_count <= underrun_count + 16'd1;
      end
      error_count <= error_sum[16] ? 16'hffff : error_sum[15:0];
    end
  end

  // PIXEL SIDE
  // A pixel reset drops the request at once, but the register side can still take the held copy
  // for two APB cycles after that. The copy therefore stays frozen through the reset and for
  // 32 cycles after it, which covers those two cycles even after the shortest reset.
  always_ff @(posedge clk_pix) begin
    if (!pixel_reset_n) begin
      guard_count <= '0;
      guard_done  <= 1'b0;
    end else if (!guard_done) begin
      guard_count <= guard_count + 5'd1;
      guard_done  <= guard_count == GUARD_LAST;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (!request && !acknowledge_sync && guard_done) begin
      hold <= {error_count, underrun_count};
    end
  end

  always_ff @(posedge clk_pix) begin
    if (!pixel_reset_n) begin
      request <= 1'b0;
    end else begin
      request <= guard_done && !acknowledge_sync;
    end
  end

  sync_bit u_acknowledge_sync (
    .clk (clk_pix),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // REGISTER SIDE
  sync_bit u_request_sync (
    .clk (clk_apb),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge clk_apb) begin
    if (!apb_reset_n) begin
      acknowledge <= 1'b0;
      line_counts <= '0;
    end else begin
      acknowledge <= request_sync;
      if (request_sync && !acknowledge) begin
        line_counts <= hold;
      end
    end
  end

  // STATE BITS
  sync_bit u_running_sync (
    .clk (clk_apb),
    .d   (running),
    .q   (running_sync)
  );

  sync_bit u_busy_sync (
    .clk (clk_apb),
    .d   (busy),
    .q   (busy_sync)
  );

endmodule
