// Simulation model of the 256x256 line SRAM macro, with writes that replace the word
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] words [0:255];

  // An unknown control or address with the macro enabled spoils the whole array,
  // because the real macro gives no guarantee about which words it touches.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && (^{ce_in, we_in, addr_in}) === 1'bx) begin
      for (int i = 0; i < 256; i++) begin
        words[i] <= 'x;
      end
      rd_out <= 'x;
    end
    else if (ce_in && we_in) begin
      words[addr_in] <= wd_in;
      rd_out <= 'x;
    end
    else if (ce_in) begin
      rd_out <= words[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
