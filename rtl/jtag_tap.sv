module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        test_mode,
  output logic        bist_start_toggle,
  input  logic        bist_done,
  input  logic [6:0]  bist_fail,
  input  logic [62:0] bist_fail_address
);
endmodule
