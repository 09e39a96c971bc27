module lane_tx (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        lane_reset,
  input  logic        lanes4,
  input  logic [5:0]  tu_valid,
  input  logic [10:0] h_active,
  input  logic [10:0] v_active,
  input  logic [15:0] h_total,
  input  logic [10:0] v_total,
  input  logic [15:0] mvid,
  input  logic [15:0] nvid,
  input  logic [1:0]  link_mode,
  input  logic        line_start,
  input  logic [2:0]  line_kind,
  input  logic        next_blank,
  output logic        read_request,
  input  logic        read_valid,
  input  logic [63:0] read_word,
  output logic [79:0] lane_data,
  output logic [3:0]  lane_eidle
);
endmodule
