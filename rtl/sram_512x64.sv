// One 512 x 64 SRAM macro with its capture register and BIST collar.
module sram_512x64 #(
  parameter bit INPUT_REGISTERS = 1'b0
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_mode,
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

  logic        functional_allowed;
  logic        macro_bist_en;
  logic        macro_bist_men;
  logic        macro_bist_wen;
  logic        macro_bist_ren;
  logic [8:0]  macro_bist_address;
  logic [63:0] macro_bist_data;
  logic        macro_men;
  logic        pin_bist_en;
  logic        pin_bist_men;
  logic [63:0] macro_dout;
  logic [63:0] captured;
  logic        pin_request;
  logic        pin_write;
  logic [8:0]  pin_address;
  logic [63:0] pin_data;

  // Optional input registers in two stages. The first sits by the logic that computes the access, the
  // second at the macro's pins, so that the wire between them, up to 1.3 mm round the other macros, has a
  // cycle of its own. Every access then reaches the macro two cycles later. The first stage's data loads
  // only on this macro's writes, which also keeps synthesis from merging the macros' registers into one set.
  if (INPUT_REGISTERS) begin : g_input_register
    logic        stage_request;
    logic        stage_write;
    logic [8:0]  stage_address;
    logic [63:0] stage_data;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        stage_request <= 1'b0;
        pin_request <= 1'b0;
      end else begin
        stage_request <= request;
        pin_request <= stage_request;
      end
    end

    always_ff @(posedge clock) begin
      if (request) begin
        stage_write <= write;
        stage_address <= address;
      end
      if (request && write) begin
        stage_data <= write_data;
      end
      pin_write <= stage_write;
      pin_address <= stage_address;
      pin_data <= stage_data;
    end
  end else begin : g_input_direct
    assign pin_request = request;
    assign pin_write = write;
    assign pin_address = address;
    assign pin_data = write_data;
  end

  // scan holds the macro idle, since its enables come from scan flops then
  assign macro_men = pin_request & functional_allowed & ~test_mode;
  assign pin_bist_en = macro_bist_en & ~test_mode;
  assign pin_bist_men = macro_bist_men & ~test_mode;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK      (clock),
    .A_MEN      (macro_men),
    .A_WEN      (pin_write),
    .A_REN      (~pin_write),
    .A_ADDR     (pin_address),
    .A_DIN      (pin_data),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       (bit_mask),
    .A_BIST_CLK (clock),
    .A_BIST_EN  (pin_bist_en),
    .A_BIST_MEN (pin_bist_men),
    .A_BIST_WEN (macro_bist_wen),
    .A_BIST_REN (macro_bist_ren),
    .A_BIST_ADDR(macro_bist_address),
    .A_BIST_DIN (macro_bist_data),
    .A_BIST_BM  ({64{1'b1}})
  );

  // output capture
  // A read requested in cycle c (c + 2 behind the input registers) is taken by the macro at the edge ending
  // c, drives A_DOUT about 6.4 ns later in cycle c + 1, is captured at the edge ending c + 1 and shows in
  // read_data in cycle c + 2 (c + 4).
  // Nothing may sit between A_DOUT and these flops, since only about 1 ns of the cycle is left.
  always_ff @(posedge clock) begin
    captured <= macro_dout;
  end

  assign read_data = captured;

  mbist_collar u_collar (
    .clock             (clock),
    .reset_n           (reset_n),
    .bist_mode         (bist_mode),
    .bist_op_valid     (bist_op_valid),
    .bist_op_write     (bist_op_write),
    .bist_op_read      (bist_op_read),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .captured_word     (captured),
    .functional_allowed(functional_allowed),
    .macro_bist_en     (macro_bist_en),
    .macro_bist_men    (macro_bist_men),
    .macro_bist_wen    (macro_bist_wen),
    .macro_bist_ren    (macro_bist_ren),
    .macro_bist_address(macro_bist_address),
    .macro_bist_data   (macro_bist_data),
    .bist_fail         (bist_fail),
    .bist_fail_address (bist_fail_address)
  );

  // The macro forbids any access in the cycle before and the cycle after a change of A_BIST_EN.
  logic bist_en_before;
  logic access_before;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_en_before <= 1'b0;
      access_before <= 1'b0;
    end else begin
      bist_en_before <= pin_bist_en;
      access_before <= macro_men | pin_bist_men;
      if (pin_bist_en != bist_en_before) begin
        assert (!macro_men && !pin_bist_men && !access_before);
      end
    end
  end

endmodule
