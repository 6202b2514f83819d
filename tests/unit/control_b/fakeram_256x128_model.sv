// Behavioural model of the kit macro fakeram_256x128 (the kit's own model ORs write data into the word)
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] words [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      words[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= words[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
