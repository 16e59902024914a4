// Packs source pixels in pairs into words for the fill bank.
module slice_fill (
  input  logic        clk,
  input  logic        valid,
  input  logic [8:0]  column,
  input  logic [29:0] data,
  input  logic        last,

  output logic        write_request,
  output logic [7:0]  write_address,
  output logic [59:0] write_word
);

  logic [29:0] even_q;  // even column waiting for its odd neighbour

  always_ff @(posedge clk) begin
    if (valid && !column[0]) begin
      even_q <= data;
    end
  end

  assign write_request = valid && (column[0] || last);
  assign write_address = column[8:1];
  assign write_word    = column[0] ? {data, even_q} : {30'd0, data};

endmodule
