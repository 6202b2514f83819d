// Register port master: runs the accesses queued by the test, one at a time
`timescale 1ns / 1ps

module ntw_tb_register (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  input  logic        reg_ack,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);
  import ntw_tb_pkg::*;

  int waited;
  int reset_cycles;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      // the master goes down with the reg domain, and its access is lost
      reset_cycles++;
      if (reset_cycles > 4 && reg_ack)
        fail("reg_ack in reg reset");
      if (reg_req) begin
        register_dropped++;
        register_done++;
      end
      reg_req <= 1'b0;
    end else begin
      reset_cycles = 0;
      if (reg_ack && !reg_req)
        fail("reg_ack without a request");
      if (reg_req) begin
        waited++;
        if (reg_ack) begin
          register_data = reg_rdata;
          register_done++;
          reg_req <= 1'b0;
        end else if (waited > 400) begin
          fail($sformatf("no reg_ack for the %s of %03h", reg_write ? "write" : "read", reg_addr));
          register_data = '0;
          register_done++;
          reg_req <= 1'b0;
        end
      end else if (register_queue.size() != 0) begin
        automatic register_request_t request = register_queue.pop_front();
        reg_req <= 1'b1;
        reg_write <= request.write;
        reg_addr <= request.address;
        reg_wdata <= request.data;
        waited = 0;
      end
    end
  end

endmodule
