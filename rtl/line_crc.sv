module line_crc (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [10:0] v_active,
  input  logic        pixel_valid,
  input  logic [47:0] pixel_pair,
  input  logic        pixel_sof,
  input  logic        pixel_sol,
  input  logic        pixel_eol,
  input  logic        bist_active,
  output logic        line_changed,
  output logic [10:0] changed_line,
  output logic        frame_done,
  output logic        frame_identical,
  input  logic        bist_mode,
  input  logic        bist_op_valid,
  input  logic        bist_op_write,
  input  logic        bist_op_read,
  input  logic [8:0]  bist_address,
  input  logic        bist_data,
  output logic        bist_fail,
  output logic [8:0]  bist_fail_address
);
endmodule
