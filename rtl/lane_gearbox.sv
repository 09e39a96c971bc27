// Pixel columns from prefetched words, up to two per cycle
module lane_gearbox (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        lane_reset,
  input  logic        flush,
  input  logic        lanes4,
  input  logic [1:0]  take,
  input  logic        take_early,
  input  logic [63:0] head_word,
  input  logic        ready,
  output logic        pop,
  output logic [31:0] column_early,
  output logic [31:0] column_late
);

  // a column is 32 bits with four lanes and 16 with two
  logic [95:0] buffer;
  logic [2:0]  count;
  logic [2:0]  remain;
  logic [95:0] shifted;
  logic [95:0] appended;

  assign remain = (count > {1'b0, take}) ? count - {1'b0, take} : 3'd0;
  assign pop = ready && (remain < 3'd2) && !flush;

  always_comb begin
    case ({lanes4, take})
      3'b001:  shifted = {16'h0, buffer[95:16]};
      3'b010:  shifted = {32'h0, buffer[95:32]};
      3'b101:  shifted = {32'h0, buffer[95:32]};
      3'b110:  shifted = {64'h0, buffer[95:64]};
      default: shifted = buffer;
    endcase
  end

  always_comb begin
    if (remain == 3'd0) begin
      appended = {shifted[95:64], head_word};
    end else if (lanes4) begin
      appended = {head_word, shifted[31:0]};
    end else begin
      appended = {shifted[95:80], head_word, shifted[15:0]};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
    end else if (lane_reset || flush) begin
      count <= '0;
    end else if (pop) begin
      count <= remain + (lanes4 ? 3'd2 : 3'd4);
    end else begin
      count <= remain;
    end
  end

  always_ff @(posedge clock) begin
    buffer <= pop ? appended : shifted;
  end

  // symbol columns for the two slots
  assign column_early = buffer[31:0];

  always_comb begin
    if (!take_early) begin
      column_late = buffer[31:0];
    end else if (lanes4) begin
      column_late = buffer[63:32];
    end else begin
      column_late = {buffer[47:32], buffer[31:16]};
    end
  end

endmodule
