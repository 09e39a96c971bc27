// CRC-16 (polynomial 0x1021, MSB first) advanced by 48 data bits in one step, data[47] first.
module crc16_48 (
  input  logic [15:0] crc,
  input  logic [47:0] data,
  output logic [15:0] crc_next
);

  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  // Each output bit is the XOR of the {crc, data} bits in its mask. The masks come from running the
  // serial register once on symbolic inputs at elaboration.
  function automatic logic [63:0] tap_mask(input int out_bit);
    logic [63:0] state [16];
    logic [63:0] feedback;
    for (int i = 0; i < 16; i++) begin
      state[i] = 64'd1 << (48 + i);
    end
    for (int j = 47; j >= 0; j--) begin
      feedback = state[15] ^ (64'd1 << j);
      for (int i = 15; i > 0; i--) begin
        state[i] = POLYNOMIAL[i] ? (state[i-1] ^ feedback) : state[i-1];
      end
      state[0] = feedback;
    end
    return state[out_bit];
  endfunction

  for (genvar i = 0; i < 16; i++) begin : g_bit
    localparam logic [63:0] MASK = tap_mask(i);
    assign crc_next[i] = ^(MASK & {crc, data});
  end

endmodule
