// APB slave and register file in the clk_apb domain.
module top_apb_registers #(
  parameter int LANES = 3     // coefficient lanes a word, one a tap row
) (
  input  logic             clk_apb,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pslverr,

  input  logic             running,      // synchronized from the pixel domain
  input  logic             pixel_busy,   // synchronized from the pixel domain
  input  logic             coef_busy,
  input  logic [31:0]      line_counts,

  output logic             enable,
  output logic [11:0]      src_width,
  output logic [11:0]      src_height,
  output logic [12:0]      out_height,
  output logic [15:0]      hstep,
  output logic [16:0]      vstep,
  output logic [27:0]      vstart,
  output logic [7:0][11:0] slice_first,
  output logic [7:0][8:0]  slice_width,
  output logic [7:0][25:0] slice_hstart,

  output logic             coef_start,
  output logic [7:0]       coef_address,
  output logic [1:0]       coef_lane,
  output logic [31:0]      coef_data
);

  localparam logic [9:0] CONTROL     = 10'd0;
  localparam logic [9:0] STATUS      = 10'd1;
  localparam logic [9:0] SRC_SIZE    = 10'd2;
  localparam logic [9:0] OUT_SIZE    = 10'd3;
  localparam logic [9:0] HSTEP       = 10'd4;
  localparam logic [9:0] VSTEP       = 10'd5;
  localparam logic [9:0] VSTART      = 10'd6;
  localparam logic [9:0] LINE_COUNTS = 10'd7;
  localparam logic [9:0] COEF_ADDR   = 10'd8;
  localparam logic [9:0] COEF_DATA   = 10'd9;

  localparam logic [1:0] SLICE_FIRST  = 2'd0;
  localparam logic [1:0] SLICE_WIDTH  = 2'd1;
  localparam logic [1:0] SLICE_HSTART = 2'd2;

  logic [9:0]  word;
  logic        common_hit;
  logic        slice_hit;
  logic [2:0]  slice_index;
  logic [1:0]  slice_field;
  logic        locked;
  logic        locked_target;
  logic        read_only_target;
  logic        error;
  logic [31:0] read_value;
  logic        complete;
  logic        capture;
  logic        write_ok;
  logic        write_strobe;
  logic [2:0]  holdoff;
  logic        clk_registers;

  // DECODE
  assign word        = apb_paddr[11:2];
  assign common_hit  = word <= COEF_DATA;
  assign slice_hit   = apb_paddr[11:8] == 4'd0 && apb_paddr[7:4] >= 4'd4 && apb_paddr[7:4] <= 4'd11
                       && apb_paddr[3:2] != 2'd3;
  assign slice_index = 3'(apb_paddr[7:4] - 4'd4);
  assign slice_field = apb_paddr[3:2];

  assign locked = enable || holdoff != 3'd0 || pixel_busy;

  assign read_only_target = common_hit && (word == STATUS || word == LINE_COUNTS);
  assign locked_target    = slice_hit || (common_hit && word != CONTROL && word != STATUS && word != LINE_COUNTS);

  always_comb begin
    error = !(common_hit || slice_hit);
    if (apb_pwrite) begin
      if (read_only_target) begin
        error = 1'b1;
      end
      if (locked_target && locked) begin
        error = 1'b1;
      end
      if (common_hit && word == COEF_DATA && coef_busy) begin
        error = 1'b1;
      end
    end
  end

  // READ MUX
  always_comb begin
    read_value = '0;
    if (slice_hit) begin
      case (slice_field)
        SLICE_FIRST:  read_value[11:0] = slice_first[slice_index];
        SLICE_WIDTH:  read_value[8:0]  = slice_width[slice_index];
        SLICE_HSTART: read_value[25:0] = slice_hstart[slice_index];
        default:      read_value = '0;
      endcase
    end else begin
      case (word)
        CONTROL:     read_value[0]     = enable;
        STATUS:      read_value[2:0]   = {coef_busy, locked, running};
        SRC_SIZE:    read_value        = {4'd0, src_height, 4'd0, src_width};
        OUT_SIZE:    read_value[12:0]  = out_height;
        HSTEP:       read_value[15:0]  = hstep;
        VSTEP:       read_value[16:0]  = vstep;
        VSTART:      read_value[27:0]  = vstart;
        LINE_COUNTS: read_value        = line_counts;
        COEF_ADDR:   read_value[9:0]   = {coef_lane, coef_address};
        default:     read_value        = '0;
      endcase
    end
  end

  // TRANSFER
  assign complete = apb_psel && apb_penable && reset_n;
  assign capture  = apb_psel && !complete;

  // These flops have no reset on purpose. An access held in its access phase through a reset must
  // complete with the read data and response of the cycle before pready rises.
  always_ff @(posedge clk_apb) begin
    if (capture) begin
      apb_prdata  <= apb_pwrite ? 32'd0 : read_value;
      apb_pslverr <= error;
      write_ok    <= apb_pwrite && !error;
    end else begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
      write_ok    <= 1'b0;
    end
  end

  assign write_strobe = complete && apb_pwrite && write_ok;
  assign coef_start   = write_strobe && common_hit && word == COEF_DATA;
  assign coef_data    = apb_pwdata;

  // LOCK HOLD-OFF
  always_ff @(posedge clk_apb) begin
    if (!reset_n) begin
      holdoff <= '0;
    end else if (write_strobe && common_hit && word == CONTROL && !apb_pwdata[0] && enable) begin
      holdoff <= 3'd4;
    end else if (holdoff != 3'd0) begin
      holdoff <= holdoff - 3'd1;
    end
  end

  // REGISTER FILE
  clock_gate u_gate (
    .clk         (clk_apb),
    .enable      (write_strobe || !reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_registers)
  );

  always_ff @(posedge clk_registers) begin
    if (!reset_n) begin
      enable       <= 1'b0;
      src_width    <= '0;
      src_height   <= '0;
      out_height   <= '0;
      hstep        <= '0;
      vstep        <= '0;
      vstart       <= '0;
      coef_address <= '0;
      coef_lane    <= '0;
      slice_first  <= '0;
      slice_width  <= '0;
      slice_hstart <= '0;
    end else begin
      if (write_strobe && common_hit) begin
        case (word)
          CONTROL:  enable <= apb_pwdata[0];
          SRC_SIZE: begin
            src_width  <= apb_pwdata[11:0];
            src_height <= apb_pwdata[27:16];
          end
          OUT_SIZE: out_height <= apb_pwdata[12:0];
          HSTEP:    hstep      <= apb_pwdata[15:0];
          VSTEP:    vstep      <= apb_pwdata[16:0];
          VSTART:   vstart     <= apb_pwdata[27:0];
          default:  ;
        endcase
      end

      // The lane steps after every COEF_DATA write, and after the last lane (or an unused lane 3) the address steps.
      if (write_strobe && common_hit && word == COEF_ADDR) begin
        {coef_lane, coef_address} <= apb_pwdata[9:0];
      end else if (coef_start && coef_lane >= 2'(LANES - 1)) begin
        coef_lane    <= 2'd0;
        coef_address <= coef_address + 8'd1;
      end else if (coef_start) begin
        coef_lane <= coef_lane + 2'd1;
      end

      if (write_strobe && slice_hit) begin
        case (slice_field)
          SLICE_FIRST:  slice_first[slice_index]  <= apb_pwdata[11:0];
          SLICE_WIDTH:  slice_width[slice_index]  <= apb_pwdata[8:0];
          SLICE_HSTART: slice_hstart[slice_index] <= apb_pwdata[25:0];
          default:      ;
        endcase
      end
    end
  end

endmodule
