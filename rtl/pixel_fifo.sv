module pixel_fifo (
  input  logic        write_clock,
  input  logic        write_reset_n,
  input  logic        write_valid,
  input  logic [50:0] write_data,
  input  logic        read_clock,
  input  logic        read_reset_n,
  output logic        read_valid,
  output logic [50:0] read_data
);
endmodule
