module mbist_collar (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        bist_mode,
  input  logic        bist_op_valid,
  input  logic        bist_op_write,
  input  logic        bist_op_read,
  input  logic [8:0]  bist_address,
  input  logic        bist_data,
  input  logic [63:0] captured_word,
  output logic        functional_allowed,
  output logic        macro_bist_en,
  output logic        macro_bist_men,
  output logic        macro_bist_wen,
  output logic        macro_bist_ren,
  output logic [8:0]  macro_bist_address,
  output logic [63:0] macro_bist_data,
  output logic        bist_fail,
  output logic [8:0]  bist_fail_address
);
endmodule
