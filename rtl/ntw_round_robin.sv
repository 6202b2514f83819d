// Round-robin choice among WIDTH requests, starting after the previous winner
module ntw_round_robin #(
  parameter int WIDTH = 8,
  localparam int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       request,
  input  logic [INDEX_WIDTH-1:0] previous,
  output logic                   found,
  output logic [INDEX_WIDTH-1:0] choice
);

  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] request_above;
  logic [INDEX_WIDTH-1:0] choice_above;
  logic [INDEX_WIDTH-1:0] choice_any;
  logic found_above;

  // requests strictly above the previous winner
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      above[i] = i > previous;
    end
  end

  assign request_above = request & above;
  assign found_above = |request_above;
  assign found = |request;

  // lowest set bit of each vector
  always_comb begin
    choice_above = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (request_above[i]) begin
        choice_above = INDEX_WIDTH'(i);
      end
    end
  end

  always_comb begin
    choice_any = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (request[i]) begin
        choice_any = INDEX_WIDTH'(i);
      end
    end
  end

  assign choice = found_above ? choice_above : choice_any;

endmodule
