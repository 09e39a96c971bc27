module reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  input  logic test_reset_n,
  output logic reset_n_out
);

  logic       source_n;
  logic [1:0] stage;

  // in test mode every reset comes straight from the pin, so scan controls it
  sg13g2_mux2_2 u_source (
    .A0(reset_n),
    .A1(test_reset_n),
    .S (test_mode),
    .X (source_n)
  );

  always_ff @(posedge clock or negedge source_n) begin
    if (!source_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  sg13g2_mux2_2 u_bypass (
    .A0(stage[1]),
    .A1(test_reset_n),
    .S (test_mode),
    .X (reset_n_out)
  );

endmodule
