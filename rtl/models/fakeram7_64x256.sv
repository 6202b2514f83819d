// Behavioural model of the kit macro fakeram7_64x256
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] words [64];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      words[addr_in] <= wd_in;
    end
  end

  // Read data is unknown after a cycle without ce_in, as in the kit's other fakeram models
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= words[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
