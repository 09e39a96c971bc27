// Link scrambler, two symbols per cycle
module scrambler (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       lane_reset,
  input  logic       run,
  input  logic       reset_early,
  input  logic       reset_late,
  output logic [7:0] key_early,
  output logic [7:0] key_late
);

  localparam logic [15:0] SEED = 16'hFFFF;

  function automatic logic [7:0] key_of(input logic [15:0] state);
    logic [15:0] lfsr;
    lfsr = state;
    for (int i = 0; i < 8; i++) begin
      key_of[i] = lfsr[15];
      lfsr = {lfsr[14:0], 1'b0} ^ (lfsr[15] ? 16'h0039 : 16'h0000);
    end
  endfunction

  function automatic logic [15:0] advance(input logic [15:0] state);
    logic [15:0] lfsr;
    lfsr = state;
    for (int i = 0; i < 8; i++) begin
      lfsr = {lfsr[14:0], 1'b0} ^ (lfsr[15] ? 16'h0039 : 16'h0000);
    end
    return lfsr;
  endfunction

  logic [15:0] state;
  logic [15:0] state_late;

  assign state_late = advance(state);
  assign key_early = key_of(state);
  assign key_late = reset_early ? key_of(SEED) : key_of(state_late);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= SEED;
    end else if (lane_reset || !run || reset_late) begin
      state <= SEED;
    end else if (reset_early) begin
      state <= advance(SEED);
    end else begin
      state <= advance(state_late);
    end
  end

endmodule
