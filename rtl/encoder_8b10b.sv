// 8b/10b code of one symbol for both starting disparities
module encoder_8b10b (
  input  logic [7:0] data,
  input  logic       control,
  output logic [9:0] code_negative,
  output logic [9:0] code_positive,
  output logic       flip
);

  logic [4:0] x;
  logic [2:0] y;
  logic       control28;

  assign x = data[4:0];
  assign y = data[7:5];
  assign control28 = control && (x == 5'd28);

  // 5b/6b, abcdei with a in bit 5
  logic [5:0] six_negative;
  logic [5:0] six_positive;
  logic       six_unbalanced;

  always_comb begin
    six_unbalanced = 1'b1;
    case (x)
      5'd0:  six_negative = 6'b100111;
      5'd1:  six_negative = 6'b011101;
      5'd2:  six_negative = 6'b101101;
      5'd3:  six_negative = 6'b110001;
      5'd4:  six_negative = 6'b110101;
      5'd5:  six_negative = 6'b101001;
      5'd6:  six_negative = 6'b011001;
      5'd7:  six_negative = 6'b111000;
      5'd8:  six_negative = 6'b111001;
      5'd9:  six_negative = 6'b100101;
      5'd10: six_negative = 6'b010101;
      5'd11: six_negative = 6'b110100;
      5'd12: six_negative = 6'b001101;
      5'd13: six_negative = 6'b101100;
      5'd14: six_negative = 6'b011100;
      5'd15: six_negative = 6'b010111;
      5'd16: six_negative = 6'b011011;
      5'd17: six_negative = 6'b100011;
      5'd18: six_negative = 6'b010011;
      5'd19: six_negative = 6'b110010;
      5'd20: six_negative = 6'b001011;
      5'd21: six_negative = 6'b101010;
      5'd22: six_negative = 6'b011010;
      5'd23: six_negative = 6'b111010;
      5'd24: six_negative = 6'b110011;
      5'd25: six_negative = 6'b100110;
      5'd26: six_negative = 6'b010110;
      5'd27: six_negative = 6'b110110;
      5'd28: six_negative = 6'b001110;
      5'd29: six_negative = 6'b101110;
      5'd30: six_negative = 6'b011110;
      default: six_negative = 6'b101011;
    endcase
    case (x)
      5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd15, 5'd16, 5'd23,
      5'd24, 5'd27, 5'd29, 5'd30, 5'd31: six_unbalanced = 1'b1;
      default: six_unbalanced = 1'b0;
    endcase
    if (control28) begin
      six_negative = 6'b001111;
      six_unbalanced = 1'b1;
    end
  end

  // D.07 is balanced but still alternates
  assign six_positive = (six_unbalanced || x == 5'd7) ? ~six_negative : six_negative;

  // 3b/4b, fghj with f in bit 3, by disparity entering the block
  logic [3:0] four_negative;
  logic [3:0] four_positive;
  logic       four_unbalanced;

  always_comb begin
    case (y)
      3'd0: four_negative = 4'b1011;
      3'd1: four_negative = 4'b1001;
      3'd2: four_negative = 4'b0101;
      3'd3: four_negative = 4'b1100;
      3'd4: four_negative = 4'b1101;
      3'd5: four_negative = 4'b1010;
      3'd6: four_negative = 4'b0110;
      default: four_negative = 4'b1110;
    endcase
    four_unbalanced = (y == 3'd0) || (y == 3'd4) || (y == 3'd7);
    four_positive = (four_unbalanced || y == 3'd3) ? ~four_negative : four_negative;

    // alternate x.7 avoids a run of five across the sub-blocks
    if (y == 3'd7) begin
      if (control || x == 5'd17 || x == 5'd18 || x == 5'd20) begin
        four_negative = 4'b0111;
      end
      if (control || x == 5'd11 || x == 5'd13 || x == 5'd14) begin
        four_positive = 4'b1000;
      end
    end

    // K28.1, K28.2, K28.5 and K28.6 alternate where data does not
    if (control28 && !four_unbalanced && y != 3'd3) begin
      four_negative = ~four_negative;
    end
  end

  // wire order abcdeifghj from bit 0
  logic [5:0] six_from_negative;
  logic [5:0] six_from_positive;
  logic [3:0] four_from_negative;
  logic [3:0] four_from_positive;

  assign six_from_negative = six_negative;
  assign six_from_positive = six_positive;
  assign four_from_negative = six_unbalanced ? four_positive : four_negative;
  assign four_from_positive = six_unbalanced ? four_negative : four_positive;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      code_negative[i] = six_from_negative[5 - i];
      code_positive[i] = six_from_positive[5 - i];
    end
    for (int i = 0; i < 4; i++) begin
      code_negative[6 + i] = four_from_negative[3 - i];
      code_positive[6 + i] = four_from_positive[3 - i];
    end
  end

  assign flip = six_unbalanced ^ four_unbalanced;

endmodule
