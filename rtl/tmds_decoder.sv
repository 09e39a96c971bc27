module tmds_decoder (
  input  logic [9:0] character,
  output logic       control,
  output logic [7:0] data
);

  logic [7:0] word;
  logic [6:0] transitions;

  // control characters
  assign control = (character == 10'h354) || (character == 10'h0AB) || (character == 10'h154) || (character == 10'h2AB);

  // DVI data decode
  assign word = character[9] ? ~character[7:0] : character[7:0];
  assign transitions = word[7:1] ^ word[6:0];
  assign data[0] = word[0];
  assign data[7:1] = character[8] ? transitions : ~transitions;

endmodule
