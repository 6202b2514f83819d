// Reset synchronizer: asynchronous active-low port in, synchronous active-high reset out
module ntw_reset_sync (
  input  logic clock,
  input  logic async_reset_n,
  output logic reset
);

  // The stages have no reset of their own because the scan flops have none,
  // so the reset only asserts while the clock runs.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock) begin
    first_stage <= async_reset_n;
    second_stage <= first_stage;
  end

  assign reset = ~second_stage;

endmodule
