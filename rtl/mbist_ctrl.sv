module mbist_ctrl (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       start_toggle,
  output logic       bist_active,
  output logic       bist_done,
  output logic       bist_mode,
  output logic       bist_op_valid,
  output logic       bist_op_write,
  output logic       bist_op_read,
  output logic [8:0] bist_address,
  output logic       bist_data
);
endmodule
