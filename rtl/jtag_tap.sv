// JTAG TAP with IDCODE, BIST, BIST_RESULT, SCAN_MODE and BYPASS.
// One 72-bit shift register serves the instruction scan and every data
// register, with TDI entering at the top bit of whichever register the
// instruction selects. The BIST start is a one-TCK request level that
// mbist_ctrl edge-detects on its rising edge, so a trst_n never looks like
// a start.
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

  // state codes
  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'h1;
  localparam logic [3:0] SELECT_DR = 4'h2;
  localparam logic [3:0] CAPTURE_DR = 4'h3;
  localparam logic [3:0] SHIFT_DR = 4'h4;
  localparam logic [3:0] EXIT1_DR = 4'h5;
  localparam logic [3:0] PAUSE_DR = 4'h6;
  localparam logic [3:0] EXIT2_DR = 4'h7;
  localparam logic [3:0] UPDATE_DR = 4'h8;
  localparam logic [3:0] SELECT_IR = 4'h9;
  localparam logic [3:0] CAPTURE_IR = 4'hA;
  localparam logic [3:0] SHIFT_IR = 4'hB;
  localparam logic [3:0] EXIT1_IR = 4'hC;
  localparam logic [3:0] PAUSE_IR = 4'hD;
  localparam logic [3:0] EXIT2_IR = 4'hE;
  localparam logic [3:0] UPDATE_IR = 4'hF;

  // instruction codes
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST = 4'b0100;
  localparam logic [3:0] IR_BIST_RESULT = 4'b0101;
  localparam logic [3:0] IR_SCAN_MODE = 4'b1000;

  logic [3:0] state;
  logic [3:0] state_next;
  logic [3:0] instruction;
  logic [71:0] shift;
  logic [71:0] shift_next;
  logic [71:0] capture_value;
  logic shifting;
  logic done_sync;
  logic done_wait;
  logic done_valid;
  logic start;
  logic tdo_next;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // BIST status crossing
  sync_cell u_done_sync (
    .clock   (tck),
    .reset_n (trst_n),
    .data_in (bist_done),
    .data_out(done_sync)
  );

  assign start = (state == UPDATE_DR) && (instruction == IR_BIST) && shift[0];

  // After a start the synchronized done still shows the previous run for a
  // few TCK cycles, so it is not trusted again until it has been seen low.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_wait <= 1'b0;
    end else if (start) begin
      done_wait <= 1'b1;
    end else if (!done_sync) begin
      done_wait <= 1'b0;
    end
  end

  assign done_valid = done_sync && !done_wait;

  // Fail flags and addresses are held steady in the link domain while done
  // is set, so they are captured directly, qualified by the synchronized done.
  always_comb begin
    capture_value = '0;
    case (instruction)
      IR_IDCODE: capture_value[31:0] = edpb_pkg::IDCODE;
      IR_BIST: capture_value[1:0] = {done_valid && !(|bist_fail), done_valid};
      IR_BIST_RESULT: capture_value[69:0] = {bist_fail_address, bist_fail} & {70{done_valid}};
      IR_SCAN_MODE: capture_value[0] = test_mode;
      default: capture_value = '0;
    endcase
  end

  // shared instruction and data shift register
  assign shifting = (state == SHIFT_DR) || (state == SHIFT_IR);

  always_comb begin
    shift_next = {1'b0, shift[71:1]};
    if (state == SHIFT_IR) begin
      shift_next[3] = tdi;
    end else begin
      case (instruction)
        IR_IDCODE: shift_next[31] = tdi;
        IR_BIST: shift_next[7] = tdi;
        IR_BIST_RESULT: shift_next[71] = tdi;
        default: shift_next[0] = tdi;
      endcase
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      shift[3:0] <= 4'b0001;
    end else if (state == CAPTURE_DR) begin
      shift <= capture_value;
    end else if (shifting) begin
      shift <= shift_next;
    end
  end

  // instruction and update actions
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      test_mode <= 1'b0;
      bist_start_toggle <= 1'b0;
    end else begin
      bist_start_toggle <= start;
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_IDCODE;
        test_mode <= 1'b0;
      end else if (state == UPDATE_IR) begin
        instruction <= shift[3:0];
      end else if ((state == UPDATE_DR) && (instruction == IR_SCAN_MODE)) begin
        test_mode <= shift[0];
      end
    end
  end

  // TDO from the falling edge
  assign tdo_next = shifting && shift[0];

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_next;
    end
  end

endmodule
