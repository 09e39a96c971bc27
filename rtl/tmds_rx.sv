module tmds_rx (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [59:0] tmds_data,
  output logic        pixel_valid,
  output logic [47:0] pixel_pair,
  output logic        pixel_sof,
  output logic        pixel_sol,
  output logic        pixel_eol,
  output logic [2:0]  cycle_gray
);
endmodule
