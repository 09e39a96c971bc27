// BIST collar of one SRAM: macro handover, operation register and compare.
// The macro must see no access in the cycle before and the cycle after
// A_BIST_EN changes, so on entry we first block functional accesses, then
// raise macro_bist_en, and pass operations only after one more idle cycle.
// On exit macro_bist_en falls first and functional accesses return one cycle
// later. A read registered here at edge t is captured by the wrapper at edge
// t + 2 and compared at edge t + 3, with its address and expected value
// carried along.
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

  logic mode;
  logic data;
  logic read_1;
  logic read_2;
  logic expected_1;
  logic expected_2;
  logic [8:0] address_1;
  logic [8:0] address_2;
  logic mismatch;

  // handover
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      mode <= 1'b0;
      functional_allowed <= 1'b1;
      macro_bist_en <= 1'b0;
    end else begin
      mode <= bist_mode;
      functional_allowed <= !mode && !macro_bist_en;
      macro_bist_en <= mode && !functional_allowed;
    end
  end

  // An access goes out only while macro_bist_en is high and will stay high
  // for the two cycles after, which mode and bist_mode tell in advance.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      macro_bist_men <= 1'b0;
    end else begin
      macro_bist_men <= bist_op_valid && bist_mode && mode && macro_bist_en;
    end
  end

  always_ff @(posedge clock) begin
    macro_bist_wen <= bist_op_write;
    macro_bist_ren <= bist_op_read;
    macro_bist_address <= bist_address;
    data <= bist_data;
  end

  assign macro_bist_data = {64{data}};

  // compare pipeline
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      read_1 <= macro_bist_men && macro_bist_ren;
      read_2 <= read_1;
    end
  end

  always_ff @(posedge clock) begin
    expected_1 <= data;
    expected_2 <= expected_1;
    address_1 <= macro_bist_address;
    address_2 <= address_1;
  end

  assign mismatch = |(captured_word ^ {64{expected_2}});

  // Results are cleared in the one cycle where the registered mode is high
  // and functional accesses are still allowed, that is at the start of a run.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_fail <= 1'b0;
      bist_fail_address <= 9'd0;
    end else if (mode && functional_allowed) begin
      bist_fail <= 1'b0;
      bist_fail_address <= 9'd0;
    end else if (read_2 && mismatch) begin
      bist_fail <= 1'b1;
      if (!bist_fail) begin
        bist_fail_address <= address_2;
      end
    end
  end

endmodule
