// Doorbell driver: rings the doorbells queued by host software, one at a time
`timescale 1ns / 1ps

module ntw_tb_doorbell (
  input  logic        host_clk,
  output logic        db_valid,
  input  logic        db_ready,
  output logic [5:0]  db_conn,
  output logic [15:0] db_tail
);
  import ntw_tb_pkg::*;

  int rung;

  initial begin
    db_valid = 1'b0;
    db_conn = '0;
    db_tail = '0;
  end

  always @(posedge host_clk) begin
    if (db_valid && db_ready) begin
      db_valid <= 1'b0;
      rung++;
    end
    if ((!db_valid || db_ready) && doorbell_queue.size() != 0) begin
      automatic doorbell_request_t request = doorbell_queue.pop_front();
      db_valid <= 1'b1;
      db_conn <= request.connection[5:0];
      db_tail <= request.tail[15:0];
    end
  end

endmodule
