module sram_512x64 (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        request,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] bit_mask,
  output logic [63:0] read_data,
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
