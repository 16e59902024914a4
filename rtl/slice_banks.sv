// Ring of line banks, with the bank select of each tap row.
module slice_banks #(
  parameter int VTAPS = 3
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             rotate,
  input  logic                             start,
  input  logic [$clog2(VTAPS)*VTAPS-1:0]   start_edge,

  input  logic                             write_request,
  input  logic [7:0]                       write_address,
  input  logic [59:0]                      write_word,

  input  logic                             read_request,
  input  logic [7:0]                       read_address,

  output logic                             row_load,   // row_data holds a read word
  output logic [VTAPS-1:0][59:0]           row_data
);

  localparam int BANKS      = VTAPS + 1;
  localparam int BANK_BITS  = $clog2(BANKS);
  localparam int EDGE_BITS  = $clog2(VTAPS);

  // RING POINTER
  // The fill bank is at ring position VTAPS. After a rotation it is the bank that held the
  // oldest tap line, which is the old pointer.
  logic [BANK_BITS-1:0] pointer_q;
  logic [BANK_BITS-1:0] fill_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q   <= '0;
      fill_bank_q <= BANK_BITS'(VTAPS);
    end else if (rotate) begin
      fill_bank_q <= pointer_q;
      if (pointer_q == BANK_BITS'(VTAPS)) begin
        pointer_q <= '0;
      end else begin
        pointer_q <= pointer_q + 1'b1;
      end
    end
  end

  // TAP ROW BANKS
  // Taken at line start and held for the line, so a rotation does not move words in flight.
  logic [VTAPS-1:0][BANKS-1:0] row_select_q;
  logic [BANKS-1:0]            bank_used_q;
  logic [VTAPS-1:0][BANKS-1:0] row_select;
  logic [VTAPS:0][BANKS-1:0]   used_by_rows;   // banks used by rows below the index

  assign used_by_rows[0] = '0;

  for (genvar r = 0; r < VTAPS; r++) begin : g_row_bank
    logic [BANK_BITS:0] sum;
    logic [BANK_BITS:0] position;

    assign sum      = {1'b0, pointer_q} + (BANK_BITS + 1)'(start_edge[r*EDGE_BITS +: EDGE_BITS]);
    assign position = (sum >= (BANK_BITS + 1)'(BANKS)) ? sum - (BANK_BITS + 1)'(BANKS) : sum;

    assign row_select[r]       = BANKS'(1) << position;
    assign used_by_rows[r + 1] = used_by_rows[r] | row_select[r];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_select_q <= '0;
      bank_used_q  <= '0;
    end else if (start) begin
      row_select_q <= row_select;
      bank_used_q  <= used_by_rows[VTAPS];
    end
  end

  // BANK PORTS
  logic [59:0]            write_word_q;
  logic                   read_q;
  logic                   data_ready_q;   // read data on the bank outputs
  logic [BANKS-1:0][63:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q       <= 1'b0;
      data_ready_q <= 1'b0;
    end else begin
      read_q       <= read_request;
      data_ready_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    write_word_q <= write_word;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       fill;
    logic       enable_q;
    logic       write_q;
    logic [7:0] address_q;

    assign fill = write_request && (fill_bank_q == BANK_BITS'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        write_q  <= 1'b0;
      end else begin
        enable_q <= fill || (read_request && bank_used_q[b]);
        write_q  <= fill;
      end
    end

    always_ff @(posedge clk) begin
      address_q <= fill ? write_address : read_address;
    end

    sram_line_bank u_bank (
      .clk     (clk),
      .ce_in   (enable_q),
      .we_in   (write_q),
      .addr_in (address_q),
      .wd_in   ({4'd0, write_word_q}),
      .rd_out  (read_data[b])
    );
  end

  // RING SELECT
  // Nothing but this select may sit between the bank outputs and the window register.
  for (genvar r = 0; r < VTAPS; r++) begin : g_ring
    logic [BANKS:0][59:0] selected;   // OR of the banks below the index

    assign selected[0] = '0;

    for (genvar b = 0; b < BANKS; b++) begin : g_term
      assign selected[b + 1] = selected[b] | ({60{row_select_q[r][b]}} & read_data[b][59:0]);
    end

    assign row_data[r] = selected[BANKS];
  end

  assign row_load = data_ready_q;

endmodule
