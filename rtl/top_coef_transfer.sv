// Four-phase handshake that carries one coefficient lane into the pixel domain.
module top_coef_transfer (
  input  logic        clk_apb,
  input  logic        apb_reset_n,
  input  logic        start,
  input  logic [7:0]  address,
  input  logic [1:0]  lane,
  input  logic [31:0] data,
  output logic        busy,

  input  logic        clk_pix,
  input  logic        pixel_reset_n,
  input  logic        pixel_awake,
  output logic        pixel_idle,
  output logic        coef_write,
  output logic [7:0]  coef_address,
  output logic [1:0]  coef_lane,
  output logic [31:0] coef_data
);

  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        take;
  logic [7:0]  hold_address;
  logic [1:0]  hold_lane;
  logic [31:0] hold_data;

  // REGISTER SIDE
  // The held lane has no reset, so an APB reset during a transfer cannot change what the pixel side takes.
  always_ff @(posedge clk_apb) begin
    if (start) begin
      hold_address <= address;
      hold_lane    <= lane;
      hold_data    <= data;
    end
  end

  always_ff @(posedge clk_apb) begin
    if (!apb_reset_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  sync_bit u_acknowledge_sync (
    .clk (clk_apb),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign busy = request || acknowledge_sync;

  // PIXEL SIDE
  sync_bit u_request_sync (
    .clk (clk_pix),
    .d   (request),
    .q   (request_sync)
  );

  // A request still high after a pixel reset is taken again once the slices are out of reset.
  assign take = request_sync && !acknowledge && pixel_awake;

  always_ff @(posedge clk_pix) begin
    if (!pixel_reset_n) begin
      acknowledge <= 1'b0;
      coef_write  <= 1'b0;
    end else begin
      acknowledge <= take || (acknowledge && request_sync);
      coef_write  <= take;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (take) begin
      coef_address <= hold_address;
      coef_lane    <= hold_lane;
      coef_data    <= hold_data;
    end
  end

  assign pixel_idle = !request_sync && !acknowledge;

endmodule
