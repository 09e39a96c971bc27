package edpb_pkg;

  // buffer geometry
  localparam int LINES = 4;
  localparam int LINE_WORDS = 720;
  localparam int LINE_MACROS = (LINES * LINE_WORDS + 511) / 512;
  localparam int MACROS = LINE_MACROS + 1;

  // register addresses
  localparam logic [6:0] REG_CHIP_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_IRQ = 7'h03;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] REG_SR_FRAMES = 7'h05;
  localparam logic [6:0] REG_TPS1_CYCLES = 7'h06;
  localparam logic [6:0] REG_TPS2_CYCLES = 7'h07;
  localparam logic [6:0] REG_H_ACTIVE = 7'h08;
  localparam logic [6:0] REG_V_ACTIVE = 7'h09;
  localparam logic [6:0] REG_LINE_CYCLES = 7'h0A;
  localparam logic [6:0] REG_V_TOTAL = 7'h0B;
  localparam logic [6:0] REG_LAG = 7'h0C;
  localparam logic [6:0] REG_TU_VALID = 7'h0D;
  localparam logic [6:0] REG_H_TOTAL = 7'h0E;
  localparam logic [6:0] REG_MVID = 7'h0F;
  localparam logic [6:0] REG_NVID = 7'h10;
  localparam logic [6:0] REG_RATE_LIMIT = 7'h11;
  localparam logic [6:0] REG_TMDS_RATE = 7'h12;
  localparam logic [6:0] REG_FRAME_COUNT = 7'h13;
  localparam logic [6:0] REG_CHANGED_LINE = 7'h14;
  localparam logic [6:0] REG_SR_COUNT = 7'h15;

  localparam logic [15:0] CHIP_ID = 16'hED9B;
  localparam logic [31:0] IDCODE = 32'h1ED9B001;

  // IRQ bits
  localparam int IRQ_TX_LOCK_LOST = 0;
  localparam int IRQ_SOURCE_LOST = 1;
  localparam int IRQ_SR_ENTERED = 2;
  localparam int IRQ_SR_EXITED = 3;
  localparam int IRQ_REFUSED = 4;
  localparam int IRQ_CHANGED_LINE = 5;

  // controller states, as STATUS.state
  typedef enum logic [2:0] {
    STATE_OFF = 3'd0,
    STATE_TPS1 = 3'd1,
    STATE_TPS2 = 3'd2,
    STATE_WAIT = 3'd3,
    STATE_ACTIVE = 3'd4,
    STATE_ENTRY = 3'd5,
    STATE_SELF = 3'd6,
    STATE_HOLD = 3'd7
  } link_state_t;

  // what the lanes send
  typedef enum logic [1:0] {
    MODE_EIDLE = 2'd0,
    MODE_TPS1 = 2'd1,
    MODE_TPS2 = 2'd2,
    MODE_NORMAL = 2'd3
  } link_mode_t;

  // what one panel line carries in normal mode
  typedef enum logic [2:0] {
    LINE_IDLE = 3'd0,
    LINE_BLANK = 3'd1,
    LINE_VIDEO = 3'd2,
    LINE_BLACK = 3'd3,
    LINE_ENTRY = 3'd4
  } line_kind_t;

  // control symbols
  localparam logic [7:0] SYMBOL_BS = 8'hBC;
  localparam logic [7:0] SYMBOL_SR = 8'h1C;
  localparam logic [7:0] SYMBOL_BE = 8'hFB;
  localparam logic [7:0] SYMBOL_FS = 8'hFE;
  localparam logic [7:0] SYMBOL_FE = 8'hF7;
  localparam logic [7:0] SYMBOL_SS = 8'h5C;
  localparam logic [7:0] SYMBOL_SE = 8'hFD;

endpackage
