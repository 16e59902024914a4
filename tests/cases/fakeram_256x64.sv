// Simulation model of the 256 x 64 fakeram, empty until written.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // A word reads X until it is first written, and so does the output in a write cycle. An enable, write
  // or address that is X spoils every word it could reach, so no X from the logic is hidden here.
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || we_in !== 1'b0) begin
        if ($isunknown({ce_in, we_in, addr_in})) begin
          for (int word = 0; word < 256; word++) begin
            memory[word] <= 'x;
          end
        end else begin
          memory[addr_in] <= wd_in;
        end
      end
      if (ce_in === 1'b1 && we_in === 1'b0) begin
        rd_out <= memory[addr_in];
      end else begin
        rd_out <= 'x;
      end
    end
  end

endmodule
