module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] memory [0:255];

  integer word;

  // an unknown enable or address on a write spoils the whole array
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (word = 0; word < 256; word = word + 1) begin
        memory[word] <= 64'bx;
      end
    end

    if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
