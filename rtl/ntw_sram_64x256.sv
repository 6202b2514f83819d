// Single-port SRAM, 64 words of 256 bits; read data follows one cycle after the read
module ntw_sram_64x256 (
  input  logic         clock,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_64x256 memory (
    .clk    (clock),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
