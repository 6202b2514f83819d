// Unit bench: ntw_crc32c_update against a byte-serial CRC32C
`timescale 1ns / 1ps
module crc32c_tb;

  logic [31:0]  state;
  logic [255:0] data;
  logic [4:0]   first_byte;
  logic [5:0]   count;
  logic [31:0]  next_state;

  ntw_crc32c_update dut (.*);

  function automatic logic [31:0] serial(logic [31:0] start, logic [255:0] beat, int first, int length);
    logic [31:0] crc;
    crc = start;
    for (int index = first; index < first + length; index++) begin
      crc = crc ^ {24'h0, beat[8*index +: 8]};
      for (int step = 0; step < 8; step++) begin
        crc = (crc >> 1) ^ (crc[0] ? 32'h82F63B78 : 32'h0);
      end
    end
    return crc;
  endfunction

  int errors = 0;
  int seed = 7;

  initial begin
    void'($urandom(seed));

    // check value of the standard: CRC32C("123456789") is E3069283
    state = 32'hFFFF_FFFF;
    data = '0;
    for (int index = 0; index < 9; index++) data[8*index +: 8] = 8'h31 + 8'(index);
    first_byte = 5'd0;
    count = 6'd9;
    #1;
    if (~next_state !== 32'hE306_9283) begin
      errors++;
      $display("crc32c: check value %h", ~next_state);
    end

    // every count, then random windows
    for (int trial = 0; trial < 1500; trial++) begin
      state = $urandom;
      for (int word = 0; word < 8; word++) data[32*word +: 32] = $urandom;
      count = (trial < 33) ? 6'(trial) : 6'($urandom_range(0, 32));
      first_byte = 5'($urandom_range(0, 32 - count));
      #1;
      if (next_state !== serial(state, data, first_byte, count)) begin
        errors++;
        if (errors < 10) $display("crc32c: first %0d count %0d gave %h, expected %h", first_byte, count, next_state, serial(state, data, first_byte, count));
      end
    end

    if (errors == 0) $display("PASS crc32c");
    else $display("FAIL crc32c");
    $finish;
  end

endmodule
