// Reference model of the bridge's pins and the PHY model's channel
package edpb_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // PHY model channel: the bench sets the first three, the model the rest
  logic [59:0] tmds_d = '0;
  logic rx_lock = 1'b0;
  logic tx_lock = 1'b0;
  logic [79:0] lane_d;
  logic [3:0] lane_eidle;
  logic link_clk;
  logic tmds_clk;

  // failures
  int errors = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 60)
      $display("ERROR %0.3f us: %s", $realtime / 1000.0, what);
    else if (errors == 61)
      $display("ERROR further failures are counted but not printed");
  endfunction

  function automatic void note(string what);
    $display("NOTE %0.3f us: %s", $realtime / 1000.0, what);
  endfunction

  // control symbols and training characters
  localparam logic [7:0] K_BS = 8'hBC;
  localparam logic [7:0] K_SR = 8'h1C;
  localparam logic [7:0] K_BE = 8'hFB;
  localparam logic [7:0] K_FS = 8'hFE;
  localparam logic [7:0] K_FE = 8'hF7;
  localparam logic [7:0] K_SS = 8'h5C;
  localparam logic [7:0] K_SE = 8'hFD;
  localparam logic [7:0] D10_2 = 8'h4A;
  localparam logic [7:0] D11_6 = 8'hCB;

  // DVI control characters for C1C0 = 00, 01, 10, 11
  localparam logic [9:0] TMDS_CONTROL [4] = '{10'h354, 10'h0AB, 10'h154, 10'h2AB};

  // DVI 1.0 encoder of one channel
  class tmds_encoder;
    int count;

    function new();
      count = 0;
    endfunction

    function logic [9:0] control(logic [1:0] c);
      count = 0;
      return TMDS_CONTROL[c];
    endfunction

    function logic [9:0] data(logic [7:0] d);
      logic [8:0] q_m;
      logic [9:0] q;
      int ones_d;
      int ones;
      int zeros;
      int flag;
      ones_d = $countones(d);
      q_m[0] = d[0];
      if (ones_d > 4 || (ones_d == 4 && !d[0])) begin
        for (int i = 1; i < 8; i++)
          q_m[i] = ~(q_m[i-1] ^ d[i]);
        q_m[8] = 1'b0;
      end else begin
        for (int i = 1; i < 8; i++)
          q_m[i] = q_m[i-1] ^ d[i];
        q_m[8] = 1'b1;
      end
      ones = $countones(q_m[7:0]);
      zeros = 8 - ones;
      flag = q_m[8] ? 1 : 0;
      if (count == 0 || ones == zeros) begin
        q[9] = ~q_m[8];
        q[8] = q_m[8];
        q[7:0] = q_m[8] ? q_m[7:0] : ~q_m[7:0];
        if (flag == 0)
          count = count + zeros - ones;
        else
          count = count + ones - zeros;
      end else if ((count > 0 && ones > zeros) || (count < 0 && zeros > ones)) begin
        q[9] = 1'b1;
        q[8] = q_m[8];
        q[7:0] = ~q_m[7:0];
        count = count + 2 * flag + zeros - ones;
      end else begin
        q[9] = 1'b0;
        q[8] = q_m[8];
        q[7:0] = q_m[7:0];
        count = count - 2 * (1 - flag) + ones - zeros;
      end
      return q;
    endfunction
  endclass

  // 8b/10b sub-block codes at negative disparity, written a..i and f..j
  localparam logic [5:0] CODE6 [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
  localparam logic [3:0] CODE4 [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
  localparam logic [3:0] KCODE4 [8] = '{
    4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};
  localparam logic [7:0] K_CODES [12] = '{
    8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};

  // returns {running disparity after, code}; bit 0 of the code is 'a'; rd 1 is positive
  function automatic logic [10:0] encode_8b10b(logic [7:0] value, bit k, bit rd);
    logic [5:0] six;
    logic [3:0] four;
    logic [9:0] code;
    bit rd6;
    bit rd_out;
    int x;
    int y;
    x = int'(value[4:0]);
    y = int'(value[7:5]);
    six = (k && x == 28) ? 6'b001111 : CODE6[x];
    if (rd && ($countones(six) != 3 || six == 6'b111000))
      six = ~six;
    rd6 = ($countones(six) == 3) ? rd : !rd;
    if (k)
      four = KCODE4[y];
    else if (y == 7 && ((!rd6 && (x == 17 || x == 18 || x == 20)) || (rd6 && (x == 11 || x == 13 || x == 14))))
      four = 4'b0111;
    else
      four = CODE4[y];
    if (rd6 && (k || $countones(four) != 2 || four == 4'b1100))
      four = ~four;
    rd_out = ($countones(four) == 2) ? rd6 : !rd6;
    for (int i = 0; i < 6; i++)
      code[i] = six[5 - i];
    for (int i = 0; i < 4; i++)
      code[6 + i] = four[3 - i];
    return {rd_out, code};
  endfunction

  // decoding: -1 for a code not allowed at that disparity, else {k, byte}
  int decode_value [2][1024];
  bit decode_rd [2][1024];

  function automatic void build_tables();
    logic [10:0] coded;
    for (int rd = 0; rd < 2; rd++) begin
      for (int c = 0; c < 1024; c++) begin
        decode_value[rd][c] = -1;
        decode_rd[rd][c] = 1'b0;
      end
      for (int v = 0; v < 256; v++) begin
        coded = encode_8b10b(8'(v), 1'b0, rd != 0);
        decode_value[rd][coded[9:0]] = v;
        decode_rd[rd][coded[9:0]] = coded[10];
      end
      for (int i = 0; i < 12; i++) begin
        coded = encode_8b10b(K_CODES[i], 1'b1, rd != 0);
        decode_value[rd][coded[9:0]] = 256 + int'(K_CODES[i]);
        decode_rd[rd][coded[9:0]] = coded[10];
      end
    end
  endfunction

  // one LFSR for all lanes, as the specification's pseudo-code
  class scrambler;
    logic [15:0] lfsr;

    function new();
      lfsr = 16'hFFFF;
    endfunction

    function void reset();
      lfsr = 16'hFFFF;
    endfunction

    function logic [7:0] next_key();
      logic [7:0] key;
      for (int i = 0; i < 8; i++) begin
        key[i] = lfsr[15];
        lfsr = {lfsr[14:0], 1'b0} ^ (key[i] ? 16'h0039 : 16'h0000);
      end
      return key;
    endfunction
  endclass

  // DVI 1.0 decoding of a data character
  function automatic logic [7:0] dvi_decode(logic [9:0] q);
    logic [7:0] word;
    logic [7:0] d;
    word = q[9] ? ~q[7:0] : q[7:0];
    d[0] = word[0];
    for (int i = 1; i < 8; i++)
      d[i] = q[8] ? (word[i] ^ word[i-1]) : ~(word[i] ^ word[i-1]);
    return d;
  endfunction

  function automatic bit is_control(logic [9:0] q);
    foreach (TMDS_CONTROL[c])
      if (q == TMDS_CONTROL[c])
        return 1'b1;
    return 1'b0;
  endfunction

  // Pictures sent as raw characters rather than through the encoder. Each channel maps the index of a
  // pixel one to one onto the 1024 codes, so two pictures of 64 x 8 carry every code once per channel,
  // and the next two carry them again at the other pixel parity.
  localparam int RAW_PICTURE = 2000000;
  localparam int RAW_MULTIPLIER [3] = '{389, 733, 157};
  localparam int RAW_OFFSET [3] = '{77, 501, 912};

  function automatic logic [29:0] raw_characters(int picture, int line, int x);
    logic [9:0] ch [3];
    int index;
    int y;
    index = (((picture & 1) * 512) + line * 64 + x + ((picture >> 1) & 1)) & 1023;
    for (int c = 0; c < 3; c++) begin
      y = (index * RAW_MULTIPLIER[c] + RAW_OFFSET[c]) & 1023;
      ch[c] = 10'(y ^ (y >> 3));
      if (is_control(ch[c]))
        ch[c] = ch[c] ^ 10'h001;
    end

    // keep the pixel from being black
    if (dvi_decode(ch[0]) == 8'h0 && dvi_decode(ch[1]) == 8'h0 && dvi_decode(ch[2]) == 8'h0)
      ch[0] = ch[0] ^ 10'h003;
    return {ch[2], ch[1], ch[0]};
  endfunction

  // Pictures that differ from a base picture in one pixel of every line by an XOR pattern
  localparam int CHANGED_PICTURE = 1000000;
  int changed_base [int];
  int changed_x [int];
  logic [23:0] changed_bits [int];
  int changed_count = 0;

  function automatic int changed_picture(int base, int x, logic [23:0] bits);
    int id;
    id = CHANGED_PICTURE + changed_count;
    changed_count++;
    changed_base[id] = base;
    changed_x[id] = x;
    changed_bits[id] = bits;
    return id;
  endfunction

  // picture content: a hash of picture, line and pixel, never black
  function automatic logic [23:0] hashed_pixel(int picture, int line, int x);
    logic [31:0] h;
    h = 32'(picture) * 32'h9E3779B1 + 32'(line) * 32'h85EBCA77 + 32'(x) * 32'hC2B2AE3D + 32'h165667B1;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    if (h[23:0] == 24'h0)
      return 24'h800000;
    return h[23:0];
  endfunction

  // what the bench sent for a pixel
  function automatic logic [23:0] pixel_value(int picture, int line, int x);
    logic [29:0] raw;
    logic [23:0] value;
    if (picture >= RAW_PICTURE) begin
      raw = raw_characters(picture, line, x);
      return {dvi_decode(raw[29:20]), dvi_decode(raw[19:10]), dvi_decode(raw[9:0])};
    end
    if (picture >= CHANGED_PICTURE && changed_base.exists(picture)) begin
      value = hashed_pixel(changed_base[picture], line, x);
      if (x == changed_x[picture])
        value = value ^ changed_bits[picture];
      return value;
    end
    return hashed_pixel(picture, line, x);
  endfunction

  // Line CRC as the bench reads it: CRC-16 with polynomial 0x1021, start value 0xFFFF, no reflection,
  // over red, green and blue of each pixel in pixel order
  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] b);
    bit feedback;
    for (int i = 7; i >= 0; i--) begin
      feedback = crc[15] ^ b[i];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [15:0] line_crc(int picture, int line, int width);
    logic [15:0] crc;
    logic [23:0] px;
    crc = 16'hFFFF;
    for (int x = 0; x < width; x++) begin
      px = pixel_value(picture, line, x);
      crc = crc16_byte(crc16_byte(crc16_byte(crc, px[23:16]), px[15:8]), px[7:0]);
    end
    return crc;
  endfunction

  // The CRC is linear in the data, so a change D of the last two bytes of a line changes the CRC by the
  // CRC of D from zero. That map of 16 bits onto 16 bits is one to one, and its inverse gives for each
  // CRC bit the change of green and blue in the last pixel that flips exactly that bit.
  logic [15:0] crc_inverse [65536];
  bit crc_inverse_ready = 1'b0;

  function automatic logic [15:0] crc_flip(int k);
    logic [15:0] image;
    if (!crc_inverse_ready) begin
      for (int d = 0; d < 65536; d++) begin
        image = crc16_byte(crc16_byte(16'h0000, 8'(d >> 8)), 8'(d));
        crc_inverse[image] = 16'(d);
      end
      crc_inverse_ready = 1'b1;
    end
    return crc_inverse[16'(1) << k];
  endfunction

  // one input frame as the bench sent it
  class input_frame;
    int id;
    realtime start;
    int width;
    int lines;
    int picture [];
    realtime line_end [];
    realtime arrival [];
    real lag_low;
    real lag_high;
    bit lag_seen;
    bit lag_reported;
    bit whole;
    bit finished;
    int cut_line;
    int cut_pixels;

    function new(int id_value, int width_value, int line_count);
      id = id_value;
      width = width_value;
      lines = line_count;
      picture = new[line_count];
      line_end = new[line_count];
      arrival = new[line_count];
      foreach (arrival[n])
        arrival[n] = 0.0;
      lag_seen = 1'b0;
      lag_reported = 1'b0;
      whole = 1'b1;
      finished = 1'b0;
      cut_line = -1;
      cut_pixels = 0;
      start = 0.0;
    endfunction

    function logic [23:0] pixel(int line, int x);
      if (line >= lines || x >= width)
        return 24'h0;
      return pixel_value(picture[line], line, x);
    endfunction

    function bit same_content(input_frame other);
      if (other == null)
        return 1'b0;
      if (other.width != width || other.lines != lines)
        return 1'b0;
      for (int i = 0; i < lines; i++)
        if (picture[i] != other.picture[i])
          return 1'b0;
      return 1'b1;
    endfunction
  endclass

  input_frame inputs [$];

  // SRAM faults, applied by the macro model to the macro whose number matches
  localparam int FAULT_STUCK0 = 0;
  localparam int FAULT_STUCK1 = 1;
  localparam int FAULT_COUPLING = 2;

  // a coupling fault forces the victim bit to 'value' when the aggressor bit is written from 0 to 1
  typedef struct {
    int macro;
    int kind;
    int address;
    int bit_index;
    bit value;
    int aggressor;
    int aggressor_bit;
  } memory_fault;

  memory_fault memory_faults [$];
  string macro_paths [7];
  int macro_models = 0;

  function automatic void register_macro(int number, string path);
    if (number < 0 || number > 6) begin
      fail($sformatf("SRAM model %s: no macro number in the instance name", path));
      return;
    end
    if (macro_paths[number] != "")
      fail($sformatf("SRAM models %s and %s both take macro number %0d", macro_paths[number], path, number));
    macro_paths[number] = path;
    macro_models++;
  endfunction

  function automatic logic [63:0] faulty_word(int macro, int address, logic [63:0] word);
    foreach (memory_faults[i])
      if (memory_faults[i].macro == macro && memory_faults[i].kind != FAULT_COUPLING && memory_faults[i].address == address)
        word[memory_faults[i].bit_index] = (memory_faults[i].kind == FAULT_STUCK1);
    return word;
  endfunction

  // March C- on one macro with its faults: the first failing address, or -1. The first and last elements
  // may run either way, so both are given.
  function automatic int march_first_fail(int macro, bit first_down, bit last_down);
    logic [63:0] cells [512];
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] seen;
    bit down [6];
    int reads [6];
    int writes [6];
    int first;
    int a;
    down = '{first_down, 1'b0, 1'b0, 1'b1, 1'b1, last_down};
    reads = '{-1, 0, 1, 0, 1, 0};
    writes = '{0, 1, 0, 1, 0, -1};
    first = -1;
    for (int i = 0; i < 512; i++)
      cells[i] = '0;
    for (int e = 0; e < 6; e++)
      for (int step = 0; step < 512; step++) begin
        a = down[e] ? 511 - step : step;
        if (reads[e] >= 0) begin
          seen = faulty_word(macro, a, cells[a]);
          if (seen != {64{reads[e] == 1}} && first < 0)
            first = a;
        end
        if (writes[e] >= 0) begin
          old_word = cells[a];
          new_word = faulty_word(macro, a, {64{writes[e] == 1}});
          foreach (memory_faults[i])
            if (memory_faults[i].macro == macro && memory_faults[i].kind == FAULT_COUPLING && memory_faults[i].aggressor == a)
              if (!old_word[memory_faults[i].aggressor_bit] && new_word[memory_faults[i].aggressor_bit])
                cells[memory_faults[i].address][memory_faults[i].bit_index] = memory_faults[i].value;
          cells[a] = new_word;
        end
      end
    return first;
  endfunction

  // the picture a received line shows: -1 black, -3 none known
  function automatic int identify_line(int n, logic [23:0] px [], int count);
    bit black;
    bit ok;
    int p;
    black = 1'b1;
    for (int x = 0; x < count; x++)
      if (px[x] != 24'h0)
        black = 1'b0;
    if (black)
      return -1;
    for (int i = inputs.size() - 1; i >= 0 && i >= inputs.size() - 64; i--) begin
      if (n < inputs[i].lines && px[0] == inputs[i].pixel(n, 0)) begin
        p = inputs[i].picture[n];
        ok = 1'b1;
        for (int x = 0; x < count && ok; x++)
          if (px[x] != 24'h0 && px[x] != pixel_value(p, n, x))
            ok = 1'b0;
        if (ok)
          return p;
      end
    end
    return -3;
  endfunction

  // panel: shows received frames, refreshes itself from memory in self-refresh
  class panel_model;
    int v_active;
    real frame_ns;
    real drift;
    int memory [2048];
    bit self;
    bit scanning;
    real own_period;
    realtime own_next;
    int own_frames;
    int link_frames;
    int tears;
    int shown [$];

    function new();
      v_active = 8;
      frame_ns = 10000.0;
      drift = 100.0e-6;
      self = 1'b0;
      scanning = 1'b0;
      own_frames = 0;
      link_frames = 0;
      tears = 0;
      for (int i = 0; i < 2048; i++)
        memory[i] = -2;
    endfunction

    // one input frame agrees with every line shown
    function bit consistent(int lines [$]);
      bit ok;
      bit any;
      any = 1'b0;
      foreach (lines[n])
        if (lines[n] != -1)
          any = 1'b1;
      if (!any)
        return 1'b1;
      for (int i = inputs.size() - 1; i >= 0 && i >= inputs.size() - 400; i--) begin
        ok = 1'b1;
        foreach (lines[n])
          if (lines[n] != -1 && (n >= inputs[i].lines || inputs[i].picture[n] != lines[n]))
            ok = 1'b0;
        if (ok)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function string describe(int lines [$]);
      string text;
      text = "";
      foreach (lines[n])
        text = {text, $sformatf(" %0d", lines[n])};
      return text;
    endfunction

    function void finish_scan(string where);
      if (shown.size() > 0 && !consistent(shown)) begin
        tears++;
        fail($sformatf("panel showed a torn frame %s, pictures per line:%s", where, describe(shown)));
      end
      shown.delete();
    endfunction

    function void tick(realtime now);
      while (self && own_next <= now) begin
        own_frames++;
        own_next = own_next + own_period;
      end
    endfunction

    function void frame_start(realtime now);
      tick(now);
      if (scanning)
        finish_scan("from the link");
      self = 1'b0;
      scanning = 1'b1;
      link_frames++;
    endfunction

    function void line(int n, int picture, realtime now);
      tick(now);
      if (!scanning)
        return;
      if (n != shown.size())
        fail($sformatf("panel received line %0d where line %0d was due", n, shown.size()));
      shown.push_back(picture);
      if (n >= 0 && n < 2048)
        memory[n] = picture;
    endfunction

    function void enter_self(realtime now);
      int kept [$];
      if (scanning)
        finish_scan("before self-refresh");
      scanning = 1'b0;
      for (int n = 0; n < v_active; n++) begin
        if (memory[n] == -2)
          fail($sformatf("panel entered self-refresh with line %0d never received", n));
        kept.push_back(memory[n]);
      end
      if (!consistent(kept)) begin
        tears++;
        fail($sformatf("panel memory holds a torn frame at self-refresh entry:%s", describe(kept)));
      end
      self = 1'b1;
      own_period = frame_ns * (1.0 + drift);
      own_next = now + own_period * ($urandom_range(0, 999) / 1000.0);
    endfunction

    // lanes idle without an entry line: the panel has nothing to show
    function void link_lost(realtime now);
      tick(now);
      if (scanning)
        finish_scan("cut by the link");
      scanning = 1'b0;
    endfunction
  endclass

  localparam int LANES_LOST = 0;
  localparam int LANES_EIDLE = 1;
  localparam int LANES_TPS1 = 2;
  localparam int LANES_TPS2 = 3;
  localparam int LANES_NORMAL = 4;

  localparam int LS_SYNC = 0;
  localparam int LS_DATA = 1;
  localparam int LS_FS = 2;
  localparam int LS_FILL = 3;
  localparam int LS_FE = 4;
  localparam int LS_BS = 5;
  localparam int LS_VBID = 6;
  localparam int LS_MVID = 7;
  localparam int LS_MAUD = 8;
  localparam int LS_AFTER = 9;
  localparam int LS_SS2 = 10;
  localparam int LS_MSA = 11;
  localparam int LS_SE = 12;
  localparam int LS_DUMMY = 13;
  localparam int LS_BROKEN = 14;

  localparam int LINE_VIDEO = 0;
  localparam int LINE_BLACK = 1;
  localparam int LINE_CUT = 2;
  localparam int LINE_BAD = 3;

  localparam int FRAME_VIDEO = 0;
  localparam int FRAME_BLACK = 1;
  localparam int FRAME_CUT = 2;
  localparam int FRAME_BAD = 3;
  localparam int FRAME_EMPTY = 4;

  localparam int POLICY_ANY = 0;
  localparam int POLICY_VIDEO = 1;
  localparam int POLICY_BLACK = 2;

  function automatic string frame_kind_name(int kind);
    case (kind)
      FRAME_VIDEO: return "video";
      FRAME_BLACK: return "black";
      FRAME_CUT: return "video cut to black";
      FRAME_BAD: return "corrupt";
      default: return "empty";
    endcase
  endfunction

  class line_record;
    longint start_cycle;
    realtime start_time;
    int number;
    bit active;
    bit idle;
    bit after_active;
    bit broken;
    int length;
    bit vbid_seen;
    logic [7:0] vbid;
    logic [7:0] mvid;
    logic [7:0] maud;
    bit msa_started;
    bit has_msa;
    logic [7:0] msa [16];
    bit mid_seen;
    bit ready_mid;
    bit self_mid;
    int kind;
    bit lag_known;
    real lag;
    input_frame source;
  endclass

  class frame_record;
    int index;
    longint start_cycle;
    realtime start_time;
    int policy;
    input_frame source;
    real lag;
    int kind;
    int lines_seen;
    int video_lines;
    int black_lines;
    int cut_lines;
    int bad_lines;
    bit black_started;
    int pixels_ok;
    bit interrupted;
    bit entry;
    int ready_high;
    int ready_low;
    int first_black_line;
    bit steady;
    int line_total;
    bit moved;
    int cut_line;
    realtime cut_end;
    int lengths [$];
  endclass

  class training_record;
    longint start_cycle;
    realtime start_time;
    int tps1;
    int tps2;
    longint normal_cycle;
    realtime normal_time;
    int idle_lines;
    longint first_frame_cycle;
    realtime first_frame_time;
    bit steady;
  endclass

  // turns the lanes back into lines and frames and checks them
  class lane_parser;
    // settings, kept equal to the registers by the bench
    int lanes;
    int h_active;
    int v_active;
    int v_total;
    int line_cycles;
    int tu_valid;
    int h_total;
    int mvid;
    int nvid;
    int lag;
    // the LAG before the last write, which the input frame then under way still follows
    int lag_before;
    int tps1_cycles;
    int tps2_cycles;
    real link_ns;
    real line_period;
    bit steady;
    int policy;
    bit enabled;
    bit trace;
    panel_model panel;

    // lane state
    int mode;
    bit rd [4];
    longint cycle;
    longint mode_start;
    int tps2_phase;
    scrambler scr;
    int bs_index;
    bit sym_k [4];
    logic [7:0] sym_b [4];
    bit ready_pin;
    bit self_pin;
    bit unused_reported;
    bit awaiting_sr;

    // line state
    int ls;
    line_record line;
    line_record previous;
    int data_target;
    int data_count;
    int in_unit;
    int fill_left;
    int msa_index;
    logic [7:0] lane_bytes [4][2880];
    bit entry_pending;
    longint entry_end;

    // frame state
    int line_no;
    frame_record frame;
    frame_record last_frame;
    line_record frame_lines [$];
    line_record idle_lines [$];
    bit after_move;
    real last_lag;
    real lag_least;
    real lag_most;
    int lags_checked;

    // history
    frame_record frames [$];
    training_record trainings [$];
    longint entries [$];
    realtime entry_times [$];
    longint eidle_starts [$];
    realtime eidle_start_times [$];
    longint eidle_ends [$];
    realtime active_times [$];
    int active_kinds [$];
    int line_count;
    int frame_starts;
    int moves;
    int symbol_errors;

    function new();
      lanes = 4;
      h_active = 1920;
      v_active = 1080;
      v_total = 1125;
      line_cycles = 1800;
      tu_valid = 30;
      h_total = 2200;
      mvid = 0;
      nvid = 'h8000;
      lag = 2;
      tps1_cycles = 256;
      tps2_cycles = 256;
      link_ns = 8.23;
      line_period = 1800.0;
      steady = 1'b0;
      policy = POLICY_ANY;
      enabled = 1'b0;
      trace = 1'b0;
      mode = LANES_LOST;
      cycle = 0;
      scr = new;
      bs_index = -1;
      ls = LS_SYNC;
      line_no = -1;
      entry_pending = 1'b0;
      line_count = 0;
      frame_starts = 0;
      moves = 0;
      symbol_errors = 0;
      unused_reported = 1'b0;
      after_move = 1'b0;
      last_lag = 40.0;
      lags_checked = 0;
    endfunction

    function real line_ns();
      return line_cycles * link_ns;
    endfunction

    // how far an anchor may stray from LINE_CYCLES and keep the lock
    function int window();
      return line_cycles / 4 + 8;
    endfunction

    // the LINK_CLK edge at which the PHY takes the line's first symbol, half a cycle after the bench saw it
    function realtime line_edge(line_record l);
      return l.start_time + link_ns / 2.0;
    endfunction

    // D of a panel line with number n, against the last input line n that arrived before it
    function bit measure_lag(line_record l, int n);
      realtime taken;
      taken = line_edge(l);
      for (int i = inputs.size() - 1; i >= 0; i--)
        if (n < inputs[i].lines && inputs[i].arrival[n] > 0.0 && inputs[i].arrival[n] < taken) begin
          l.source = inputs[i];
          l.lag = (taken - inputs[i].arrival[n]) / link_ns - lag * line_cycles;
          l.lag_known = 1'b1;
          return 1'b1;
        end
      l.lag_known = 1'b0;
      return 1'b0;
    endfunction

    // the start of an anchored panel line against the specification's latency
    function void lag_check(line_record l, int n, string what);
      input_frame f;
      if (!measure_lag(l, n)) begin
        fail($sformatf("%s %0d starts with no input line %0d before it", what, n, n));
        return;
      end
      last_lag = l.lag;
      if (lags_checked == 0 || l.lag < lag_least)
        lag_least = l.lag;
      if (lags_checked == 0 || l.lag > lag_most)
        lag_most = l.lag;
      lags_checked++;
      f = l.source;
      if (l.lag < 20.0 || l.lag > 90.0)
        fail($sformatf("%s %0d starts %0.2f link cycles after input line %0d of input frame %0d plus LAG x LINE_CYCLES, expected D of 20 to 90",
                       what, n, l.lag, n, f.id));
      if (!f.lag_seen) begin
        f.lag_seen = 1'b1;
        f.lag_low = l.lag;
        f.lag_high = l.lag;
      end
      if (l.lag < f.lag_low)
        f.lag_low = l.lag;
      if (l.lag > f.lag_high)
        f.lag_high = l.lag;
      if (f.lag_high - f.lag_low > 2.001 && !f.lag_reported) begin
        f.lag_reported = 1'b1;
        fail($sformatf("D runs from %0.2f to %0.2f link cycles in the panel frame of input frame %0d, expected a spread of 2 at most (%s %0d)",
                       f.lag_low, f.lag_high, f.id, what, n));
      end
    endfunction

    // Line V_TOTAL - 1 of a locked frame takes up the drift of the vertical blanking. It runs from the
    // anchor of line V_ACTIVE - 1 less the counted lines to the next frame's first anchor, which is the
    // formula LINE_CYCLES + (V_TOTAL - V_ACTIVE + 1) x (P - LINE_CYCLES) wherever the input lines arrive
    // evenly. With an odd H_TOTAL they arrive on alternate TMDS_CLK phases, so the arrivals are used.
    function real last_line_cycles(input_frame f);
      if (f != null)
        foreach (inputs[i])
          if (inputs[i].id == f.id + 1 && inputs[i].arrival[0] > 0.0 && f.arrival[v_active - 1] > 0.0)
            return (inputs[i].arrival[0] - f.arrival[v_active - 1]) / link_ns - (v_total - v_active) * line_cycles;
      return line_cycles + (v_total - v_active + 1) * (line_period - line_cycles);
    endfunction

    // one link cycle as the PHY takes it
    function void step(logic [79:0] d, logic [3:0] eidle, realtime now, bit ready, bit self_active);
      logic [3:0] used;
      logic [9:0] code;
      int v;
      cycle++;
      if (!enabled)
        return;
      ready_pin = ready;
      self_pin = self_active;
      used = (lanes == 4) ? 4'b1111 : 4'b0011;
      for (int l = lanes; l < 4; l++)
        if ((eidle & used) == 4'b0 && (!eidle[l] || d[20*l +: 20] != 20'h0) && !unused_reported) begin
          fail($sformatf("unused lane %0d: LANE_EIDLE %0b, LANE_D 0x%05h, expected idle with 0", l, eidle[l], d[20*l +: 20]));
          unused_reported = 1'b1;
        end
      if ((eidle & used) != 4'b0) begin
        if ((eidle & used) != used && mode != LANES_EIDLE)
          fail($sformatf("used lanes disagree on electrical idle: LANE_EIDLE %04b", eidle));
        if (mode != LANES_EIDLE)
          begin_eidle(now);
        return;
      end
      if (mode == LANES_EIDLE)
        end_eidle(now);
      if (mode == LANES_LOST)
        return;
      for (int s = 0; s < 2; s++) begin
        for (int l = 0; l < lanes; l++) begin
          code = d[20*l + 10*s +: 10];
          v = decode_value[rd[l]][code];
          if (v < 0) begin
            symbol_errors++;
            if (decode_value[!rd[l]][code] >= 0) begin
              fail($sformatf("lane %0d: running disparity error, code 0x%03h", l, code));
              v = decode_value[!rd[l]][code];
              rd[l] = decode_rd[!rd[l]][code];
            end else begin
              fail($sformatf("lane %0d: 0x%03h is no 8b/10b code", l, code));
              v = 0;
            end
          end else begin
            rd[l] = decode_rd[rd[l]][code];
          end
          sym_k[l] = v >= 256;
          sym_b[l] = v[7:0];
        end
        symbol(s, now);
      end
      if (line != null)
        if (!line.mid_seen && cycle >= line.start_cycle + line_cycles / 2) begin
        line.mid_seen = 1'b1;
        line.ready_mid = ready_pin;
        line.self_mid = self_pin;
        if (!line.idle && !line.active && line.vbid_seen) begin
          if (line.vbid[6] && !self_pin)
            fail("sr_active low during the self-refresh entry line");
          if (!line.vbid[6] && self_pin)
            fail($sformatf("sr_active high during panel line %0d, not an entry line", line.number));
        end
        if (line.active && self_pin)
          fail($sformatf("sr_active high during active line %0d", line.number));
      end
      if (entry_pending && cycle > entry_end + 2) begin
        fail("lanes still active after the end of the self-refresh entry line");
        entry_pending = 1'b0;
      end
    endfunction

    function bit all_symbols(bit k, logic [7:0] b);
      for (int l = 0; l < lanes; l++)
        if (sym_k[l] != k || sym_b[l] != b)
          return 1'b0;
      return 1'b1;
    endfunction

    function void begin_eidle(realtime now);
      if (mode == LANES_NORMAL) begin
        if (entry_pending) begin
          if (cycle < entry_end - 1 || cycle > entry_end + 2)
            fail($sformatf("electrical idle %0d cycles after the entry line start, expected %0d", cycle - line.start_cycle, line_cycles));
          if (line.vbid_seen && !line.vbid[0])
            fail($sformatf("VB-ID bit 0 clear in the entry line %0d, but panel line %0d that follows is a blanking line", line.number, line.number + 1));
          end_line(cycle, 1'b0);
          entries.push_back(cycle);
          entry_times.push_back(now);
          if (panel != null)
            panel.enter_self(now);
        end else begin
          if (line != null)
            end_line(cycle, 1'b1);
          if (frame != null)
            frame_done(1'b1, now);
          if (panel != null)
            panel.link_lost(now);
        end
      end
      mode = LANES_EIDLE;
      awaiting_sr = 1'b0;
      eidle_starts.push_back(cycle);
      eidle_start_times.push_back(now);
      line = null;
      previous = null;
      frame = null;
      line_no = -1;
      ls = LS_SYNC;
      entry_pending = 1'b0;
      frame_lines.delete();
      idle_lines.delete();
    endfunction

    function void end_eidle(realtime now);
      training_record t;
      mode = LANES_TPS1;
      mode_start = cycle;
      for (int l = 0; l < 4; l++)
        rd[l] = 1'b0;
      eidle_ends.push_back(cycle);
      t = new;
      t.start_cycle = cycle;
      t.start_time = now;
      t.tps1 = -1;
      t.tps2 = -1;
      t.normal_cycle = -1;
      t.idle_lines = 0;
      t.first_frame_cycle = -1;
      trainings.push_back(t);
    endfunction

    function void symbol(int s, realtime now);
      case (mode)
        LANES_TPS1: tps1_symbol(s, now);
        LANES_TPS2: tps2_symbol(s, now);
        LANES_NORMAL: normal_symbol(s, now);
        default: ;
      endcase
    endfunction

    function void tps1_symbol(int s, realtime now);
      training_record t;
      t = trainings[$];
      if (all_symbols(1'b1, K_BS)) begin
        if (s != 0)
          fail("TPS2 starts at the later symbol of a cycle");
        t.tps1 = int'(cycle - mode_start);
        if (t.tps1 != 16 * tps1_cycles)
          fail($sformatf("TPS1 lasted %0d link cycles, expected 16 x TPS1_CYCLES = %0d", t.tps1, 16 * tps1_cycles));
        mode = LANES_TPS2;
        mode_start = cycle;
        tps2_phase = 0;
        tps2_symbol(s, now);
        return;
      end
      if (!all_symbols(1'b0, D10_2)) begin
        fail($sformatf("TPS1 cycle %0d: lane 0 carries %s%02h, expected D10.2", cycle - mode_start, sym_k[0] ? "K" : "D", sym_b[0]));
        resync();
      end
    endfunction

    function void tps2_symbol(int s, realtime now);
      training_record t;
      bit k;
      logic [7:0] b;
      t = trainings[$];
      if (all_symbols(1'b1, K_SR)) begin
        if (s != 0)
          fail("training ends at the later symbol of a cycle");
        t.tps2 = int'(cycle - mode_start);
        if (t.tps2 < 16 * tps2_cycles || t.tps2 > 16 * tps2_cycles + line_cycles + window() + 2)
          fail($sformatf("TPS2 lasted %0d link cycles, expected %0d up to the next panel line start", t.tps2, 16 * tps2_cycles));
        t.normal_cycle = cycle;
        t.normal_time = now;
        t.steady = steady;
        if (trace)
          note($sformatf("training from %0.3f us: TPS1 %0d and TPS2 %0d link cycles", t.start_time / 1000.0, t.tps1, t.tps2));
        mode = LANES_NORMAL;
        bs_index = -1;
        ls = LS_SYNC;
        line_no = -1;
        previous = null;
        line = null;
        idle_lines.delete();
        normal_symbol(s, now);
        return;
      end
      k = (tps2_phase == 0 || tps2_phase == 2);
      b = k ? K_BS : (tps2_phase < 4 ? D11_6 : D10_2);
      if (!all_symbols(k, b)) begin
        fail($sformatf("TPS2 cycle %0d, symbol %0d of its sequence: lane 0 carries %s%02h, expected %s%02h", cycle - mode_start, tps2_phase, sym_k[0] ? "K" : "D", sym_b[0], k ? "K" : "D", b));
        resync();
      end
      tps2_phase = (tps2_phase + 1) % 10;
    endfunction

    // after a training error: wait for the SR that starts the idle pattern
    function void resync();
      mode = LANES_NORMAL;
      awaiting_sr = 1'b1;
      ls = LS_SYNC;
      line = null;
      previous = null;
      line_no = -1;
    endfunction

    function void normal_symbol(int s, realtime now);
      bit control;
      logic [7:0] key;
      control = sym_k[0];
      if (awaiting_sr) begin
        if (!(s == 0 && all_symbols(1'b1, K_SR)))
          return;
        awaiting_sr = 1'b0;
        bs_index = -1;
        trainings[$].normal_cycle = cycle;
        trainings[$].normal_time = now;
        trainings[$].steady = 1'b0;
        idle_lines.delete();
      end
      for (int l = 1; l < lanes; l++)
        if (sym_k[l] != control || (control && sym_b[l] != sym_b[0])) begin
          fail($sformatf("lanes 0 and %0d carry different control symbols (%s%02h, %s%02h)", l, control ? "K" : "D", sym_b[0], sym_k[l] ? "K" : "D", sym_b[l]));
          break;
        end
      if (control && sym_b[0] == K_SR) begin
        scr.reset();
      end else begin
        key = scr.next_key();
        if (!control)
          for (int l = 0; l < lanes; l++)
            sym_b[l] = sym_b[l] ^ key;
      end
      parse(s, control, now);
    endfunction

    function void broken(string what);
      fail($sformatf("panel line %0d, cycle %0d of the line: %s", line_no, line == null ? 0 : cycle - line.start_cycle, what));
      if (line != null)
        line.broken = 1'b1;
      ls = LS_BROKEN;
    endfunction

    function bit lanes_equal();
      for (int l = 1; l < lanes; l++)
        if (sym_b[l] != sym_b[0])
          return 1'b0;
      return 1'b1;
    endfunction

    function void parse(int s, bit control, realtime now);
      logic [7:0] b;
      b = sym_b[0];
      if (control && (b == K_BE || b == K_BS || b == K_SR) && (ls == LS_SYNC || ls == LS_AFTER || ls == LS_DUMMY || ls == LS_BROKEN)) begin
        if (s != 0) begin
          if (ls != LS_BROKEN)
            broken($sformatf("line start K%02h at the later symbol", b));
          return;
        end
        line_start(b, now);
        return;
      end
      case (ls)
        LS_SYNC: begin
          fail($sformatf("%s%02h where a line start was due", control ? "K" : "D", b));
          ls = LS_BROKEN;
        end
        LS_DATA: begin
          if (control) begin
            broken($sformatf("K%02h after %0d of %0d data symbols", b, data_count, data_target));
          end else begin
            for (int l = 0; l < lanes; l++)
              lane_bytes[l][data_count] = sym_b[l];
            data_count++;
            in_unit++;
            if (data_count == data_target)
              ls = LS_BS;
            else if (in_unit == tu_valid)
              ls = LS_FS;
          end
        end
        LS_FS: begin
          if (!control || b != K_FS) begin
            broken($sformatf("%s%02h after %0d data symbols of a transfer unit, expected FS", control ? "K" : "D", b, in_unit));
          end else begin
            fill_left = 62 - tu_valid;
            ls = (fill_left > 0) ? LS_FILL : LS_FE;
          end
        end
        LS_FILL: begin
          if (control || !lanes_equal() || b != 8'h00) begin
            broken($sformatf("fill symbol %s%02h, expected D00", control ? "K" : "D", b));
          end else begin
            fill_left--;
            if (fill_left == 0)
              ls = LS_FE;
          end
        end
        LS_FE: begin
          if (!control || b != K_FE) begin
            broken($sformatf("%s%02h at the end of a transfer unit, expected FE", control ? "K" : "D", b));
          end else begin
            in_unit = 0;
            ls = LS_DATA;
          end
        end
        LS_BS: begin
          if (!control || (b != K_BS && b != K_SR)) begin
            broken($sformatf("%s%02h after the last data symbol, expected BS", control ? "K" : "D", b));
          end else begin
            blanking_start(b);
            ls = LS_VBID;
          end
        end
        LS_VBID: begin
          if (control || !lanes_equal()) begin
            broken("VB-ID missing or different on the lanes");
          end else begin
            line.vbid = b;
            line.vbid_seen = 1'b1;
            if (b[6] && !line.active && !line.idle && !entry_pending) begin
              entry_pending = 1'b1;
              entry_end = line.start_cycle + line_cycles;
              if (last_frame != null)
                last_frame.entry = 1'b1;
            end
            ls = LS_MVID;
          end
        end
        LS_MVID: begin
          if (control || !lanes_equal()) begin
            broken("Mvid missing or different on the lanes");
          end else begin
            line.mvid = b;
            ls = LS_MAUD;
          end
        end
        LS_MAUD: begin
          if (control || !lanes_equal()) begin
            broken("Maud missing or different on the lanes");
          end else begin
            line.maud = b;
            ls = LS_AFTER;
          end
        end
        LS_AFTER: begin
          if (control && b == K_SS) begin
            line.msa_started = 1'b1;
            ls = LS_SS2;
          end else if (!control && lanes_equal() && b == 8'h00) begin
            ls = LS_DUMMY;
          end else begin
            broken($sformatf("%s%02h after Maud, expected SS or a dummy D00", control ? "K" : "D", b));
          end
        end
        LS_SS2: begin
          if (!control || b != K_SS) begin
            broken($sformatf("%s%02h after SS, expected the second SS", control ? "K" : "D", b));
          end else begin
            msa_index = 0;
            ls = LS_MSA;
          end
        end
        LS_MSA: begin
          if (control || !lanes_equal()) begin
            broken($sformatf("MSA byte %0d missing or different on the lanes", msa_index));
          end else begin
            line.msa[msa_index] = b;
            msa_index++;
            if (msa_index == 16)
              ls = LS_SE;
          end
        end
        LS_SE: begin
          if (!control || b != K_SE) begin
            broken($sformatf("%s%02h after the MSA, expected SE", control ? "K" : "D", b));
          end else begin
            line.has_msa = 1'b1;
            ls = LS_DUMMY;
          end
        end
        LS_DUMMY: begin
          if (control || !lanes_equal() || b != 8'h00)
            broken($sformatf("%s%02h in the dummy bytes, expected D00", control ? "K" : "D", b));
        end
        default: ;
      endcase
    endfunction

    function void blanking_start(logic [7:0] b);
      if (bs_index < 0) begin
        bs_index = 0;
        if (b != K_SR)
          fail("the first blanking sequence after training starts with BS, expected SR");
      end else begin
        bs_index++;
        if ((b == K_SR) != (bs_index % 512 == 0))
          fail($sformatf("blanking sequence %0d after training starts with %s", bs_index, b == K_SR ? "SR, expected BS" : "BS, expected SR"));
      end
    endfunction

    function void line_start(logic [7:0] b, realtime now);
      real expected;
      if (line != null)
        end_line(cycle, 1'b0);
      previous = line;
      line = new;
      line.start_cycle = cycle;
      line.start_time = now;
      line.after_active = 1'b0;
      if (previous != null) begin
        line.after_active = previous.active;
        if (!previous.idle && previous.vbid_seen && !previous.broken && previous.vbid[0] != (b != K_BE))
          fail($sformatf("VB-ID bit 0 is %0b in panel line %0d, but %s line follows", previous.vbid[0], previous.number, b == K_BE ? "an active" : "a blanking"));
      end
      if (b == K_BE) begin
        line.active = 1'b1;
        if (!line.after_active) begin
          frame_start(now);
        end else begin
          line_no++;
          if (line_no >= v_active)
            fail($sformatf("active line %0d, but V_ACTIVE is %0d", line_no, v_active));
        end
        data_target = 3 * h_active / lanes;
        data_count = 0;
        in_unit = 0;
        ls = LS_DATA;
      end else begin
        line.active = 1'b0;
        if (line_no >= 0) begin
          line_no++;
          if (line_no < v_active)
            fail($sformatf("blanking line where active line %0d was due", line_no));
          if (line_no >= v_total && steady && last_frame != null && last_frame.steady)
            fail($sformatf("panel line %0d, but V_TOTAL is %0d", line_no, v_total));
        end
        blanking_start(b);
        ls = LS_VBID;
      end
      line.number = line_no;
      line.idle = (line_no < 0);

      // anchored lines: the lag, and the active line before against its input line
      if (line.active && line_no < v_active && frame != null) begin
        if (steady && frame.steady) begin
          lag_check(line, line_no, "panel line");
          if (line_no > 0 && previous != null && previous.lag_known && line.lag_known && previous.source == line.source && previous.length > 0) begin
            expected = (line.source.arrival[line_no] - previous.source.arrival[line_no - 1]) / link_ns;
            if (previous.length < expected - 2.001 || previous.length > expected + 2.001)
              fail($sformatf("active line %0d lasted %0d link cycles from anchor to anchor, its input line %0.2f", line_no - 1, previous.length, expected));
          end
        end else if (line_no == 0 && after_move) begin
          lag_check(line, line_no, "panel line after a move, line");
        end else begin
          void'(measure_lag(line, line_no));
        end
        if (line_no == 0)
          after_move = 1'b0;
      end
    endfunction

    function input_frame find_source(realtime now, output real lag_lines);
      lag_lines = -1.0;
      for (int i = inputs.size() - 1; i >= 0; i--)
        if (inputs[i].start < now) begin
          lag_lines = (now - inputs[i].start) / line_ns();
          if (lag_lines > (lag > lag_before ? lag : lag_before) + 1.0)
            return null;
          return inputs[i];
        end
      return null;
    endfunction

    function bit waiting_first_frame();
      if (trainings.size() == 0)
        return 1'b0;
      return trainings[$].first_frame_cycle < 0;
    endfunction

    function void frame_start(realtime now);
      training_record t;
      real lag_lines;
      if (line_no >= 0)
        frame_structure(line_no + 1);
      else if (waiting_first_frame()) begin
        t = trainings[$];
        t.first_frame_cycle = cycle;
        t.first_frame_time = now;
        idle_structure(t);
      end
      frame_starts++;
      line_no = 0;
      frame_lines.delete();
      frame = new;
      frame.index = frame_starts;
      frame.start_cycle = cycle;
      frame.start_time = now;
      frame.policy = policy;
      frame.steady = steady;
      frame.source = find_source(now, lag_lines);
      frame.lag = lag_lines;
      frame.first_black_line = -1;
      frame.cut_line = -1;
      if (panel != null)
        panel.frame_start(now);
    endfunction

    // a blanking line of a frame against the line lengths of locked operation
    function void locked_length(line_record l, int n, input_frame f, string what);
      real expected;
      if (l.length < 0 || l.broken)
        return;
      if (n >= v_active - 1 && n < v_total - 1) begin
        if (l.length != line_cycles)
          fail($sformatf("%s %0d lasted %0d link cycles, expected LINE_CYCLES %0d exactly", what, n, l.length, line_cycles));
      end else if (n == v_total - 1) begin
        expected = last_line_cycles(f);
        if (l.length < expected - 2.001 || l.length > expected + 2.001)
          fail($sformatf("%s %0d lasted %0d link cycles, expected %0.1f within 2 for an input line of %0.3f link cycles",
                         what, n, l.length, expected, line_period));
      end
    endfunction

    // The lines of a whole frame, at the next frame start. In normal operation every line has its locked
    // length. Otherwise a move may end the frame: the last line before the final LAG lines may be cut, and
    // blanking lines may be skipped or repeated.
    function void frame_structure(int count);
      bit strict;
      bit cut;
      int body_end;
      int w;
      int length;
      frame_record f;
      f = last_frame;
      strict = steady && f != null && f.steady;
      w = window();
      cut = 1'b0;
      if (f != null) begin
        f.line_total = count;
        f.lengths.delete();
        foreach (frame_lines[i])
          f.lengths.push_back(frame_lines[i].length);
      end
      if (strict) begin
        if (count != v_total)
          fail($sformatf("panel frame of %0d lines in normal operation, expected V_TOTAL %0d and no move", count, v_total));
        else
          for (int i = v_active; i < count; i++)
            locked_length(frame_lines[i], i, frame_lines[v_active - 1].source, "panel line");
      end else begin
        body_end = count - lag;
        if (body_end <= v_active)
          fail($sformatf("panel frame of %0d lines, fewer than V_ACTIVE + LAG + 1 = %0d", count, v_active + lag + 1));
        else if (body_end - v_active > v_total - lag - v_active + v_total - 1)
          fail($sformatf("panel frame of %0d lines: line V_TOTAL - LAG - 1 repeated more than V_TOTAL - 1 times", count));
        for (int i = v_active; i < count; i++) begin
          length = frame_lines[i].length;
          if (length < 0 || frame_lines[i].broken)
            continue;
          if (i == body_end - 1 && length < line_cycles) begin
            cut = 1'b1;
            if (f != null) begin
              f.cut_line = i;
              f.cut_end = frame_lines[i].start_time + length * link_ns;
            end
            if (length < 16)
              fail($sformatf("panel line %0d cut to %0d link cycles by a move, expected 16 at least", i, length));
          end else if (i == count - 1) begin
            if (length < line_cycles - w || length > line_cycles + w)
              fail($sformatf("panel line %0d before a frame start lasted %0d link cycles, expected LINE_CYCLES %0d within %0d", i, length, line_cycles, w));
          end else if (length < line_cycles && i < body_end - 1) begin
            fail($sformatf("panel line %0d cut to %0d link cycles with %0d lines to the frame start, expected LAG %0d from line V_TOTAL - LAG on",
                           i, length, count - 1 - i, lag));
          end else if (length != line_cycles) begin
            fail($sformatf("blanking line %0d of a %0d-line frame lasted %0d link cycles, expected LINE_CYCLES %0d", i, count, length, line_cycles));
          end
        end
      end
      if (cut || count != v_total) begin
        moves++;
        after_move = 1'b1;
        if (f != null)
          f.moved = 1'b1;
        note($sformatf("panel timing moved: frame %0d of %0d lines%s", f == null ? -1 : f.index, count,
                       cut ? $sformatf(", line %0d cut to %0d link cycles", body_end - 1, frame_lines[body_end - 1].length) : ""));
      end
    endfunction

    // The idle pattern's lines are numbered back from the first frame start that ends it, and in normal
    // operation they have the lengths and the anchors of a locked frame.
    function void idle_structure(training_record t);
      bit strict;
      int n;
      int count;
      line_record l;
      input_frame f;
      strict = steady && t.steady;
      f = null;
      count = idle_lines.size();
      if (strict && count > v_total + 1)
        fail($sformatf("%0d idle pattern lines before the first frame, expected the next panel frame start (V_TOTAL %0d)", count, v_total));
      for (int j = 0; j < count; j++) begin
        l = idle_lines[j];
        n = v_total - (count - j);
        while (n < 0)
          n += v_total;
        l.number = n;
        if (!strict) begin
          if (l.length >= 0 && !l.broken && (l.length < 16 || l.length > line_cycles + window()))
            fail($sformatf("idle pattern line of %0d link cycles, expected 16 to LINE_CYCLES + %0d", l.length, window()));
          continue;
        end
        if (n < v_active) begin
          lag_check(l, n, "idle pattern line, panel line");
          if (n == v_active - 1)
            f = l.source;
        end
        locked_length(l, n, f, "idle pattern line, panel line");
      end
      idle_lines.delete();
    endfunction

    function void end_line(longint next_cycle, bit cut);
      int w;
      line.length = cut ? -1 : int'(next_cycle - line.start_cycle);
      line_count++;
      if (trace)
        note($sformatf("line %0d %s of %0d link cycles from %0.3f us, D %0.2f", line.number, line.idle ? "idle" : (line.active ? "active" : "blanking"),
                       line.length, line.start_time / 1000.0, line.lag_known ? line.lag : -999.0));
      if (!cut && !line.broken && ls != LS_AFTER && ls != LS_DUMMY)
        fail($sformatf("panel line %0d ended after %0d cycles before its content was complete", line.number, line.length));
      if (line.active && !line.broken && data_count == data_target)
        active_line_done();
      if (line.vbid_seen && !line.broken && (!cut || ls == LS_AFTER || ls == LS_DUMMY))
        blanking_checks();

      // active lines: the last one is counted, the others end on an anchor within the lock window
      w = window();
      if (!cut && !line.broken && line.active && !line.idle) begin
        if (line.number == v_active - 1) begin
          if (line.length != line_cycles)
            fail($sformatf("last active line %0d lasted %0d link cycles, expected LINE_CYCLES %0d exactly", line.number, line.length, line_cycles));
        end else if (line.length < line_cycles - w || line.length > line_cycles + w) begin
          fail($sformatf("active line %0d lasted %0d link cycles, expected LINE_CYCLES %0d within %0d", line.number, line.length, line_cycles, w));
        end
      end
      if (line.idle) begin
        idle_lines.push_back(line);
        if (waiting_first_frame())
          trainings[$].idle_lines++;
      end
      if (line_no >= 0)
        frame_lines.push_back(line);
      if (line.active && line.number == v_active - 1 && frame != null)
        frame_done(1'b0, line.start_time);
    endfunction

    function void blanking_checks();
      bit entry;
      if (line.idle) begin
        if (line.vbid != 8'h19)
          fail($sformatf("VB-ID 0x%02h outside a frame, expected the idle pattern's 0x19", line.vbid));
        if (line.msa_started)
          fail("MSA in the idle pattern");
      end else begin
        entry = line.vbid[6];
        if ((line.vbid & 8'hAE) != 8'h00 || !line.vbid[4])
          fail($sformatf("VB-ID 0x%02h in panel line %0d, expected 0x10 or 0x11 (0x5x in the entry line)", line.vbid, line.number));
        if (entry) begin
          if (line.active || line.number != v_active)
            fail($sformatf("VB-ID bit 6 in panel line %0d, expected only in the first blanking line", line.number));
        end
        if (!line.active && line.after_active && !line.has_msa)
          fail($sformatf("no MSA in panel line %0d after the last active line", line.number));
        if ((line.active || !line.after_active) && line.msa_started)
          fail($sformatf("MSA in panel line %0d, expected only after the last active line", line.number));
      end
      if (line.mvid != 8'(mvid))
        fail($sformatf("Mvid7:0 0x%02h, expected MVID[7:0] 0x%02h", line.mvid, 8'(mvid)));
      if (line.maud != 8'h00)
        fail($sformatf("Maud7:0 0x%02h, expected 0x00", line.maud));
      if (line.has_msa)
        msa_checks();
    endfunction

    function void msa_checks();
      logic [7:0] expected [16];
      expected[0] = 8'h00;
      expected[1] = 8'(mvid >> 8);
      expected[2] = 8'(mvid);
      expected[3] = 8'(h_total >> 8);
      expected[4] = 8'(h_total);
      expected[5] = 8'(v_total >> 8);
      expected[6] = 8'(v_total);
      expected[7] = 8'(h_active >> 8);
      expected[8] = 8'(h_active);
      expected[9] = 8'(v_active >> 8);
      expected[10] = 8'(v_active);
      expected[11] = 8'h00;
      expected[12] = 8'(nvid >> 8);
      expected[13] = 8'(nvid);
      expected[14] = 8'h20;
      expected[15] = 8'h00;
      for (int i = 0; i < 16; i++)
        if (line.msa[i] != expected[i]) begin
          fail($sformatf("MSA byte %0d is 0x%02h, expected 0x%02h", i, line.msa[i], expected[i]));
          break;
        end
    endfunction

    function void active_line_done();
      logic [23:0] px [];
      logic [23:0] want;
      input_frame source;
      int n;
      int k;
      int lane;
      int j;
      bit rest_black;
      n = line.number;
      px = new[h_active];
      for (int p = 0; p < h_active; p++) begin
        lane = p % lanes;
        j = 3 * (p / lanes);
        px[p] = {lane_bytes[lane][j], lane_bytes[lane][j+1], lane_bytes[lane][j+2]};
      end
      if (frame == null)
        return;
      source = frame.source;
      k = -1;
      if (source == null) begin
        for (int x = 0; x < h_active && k < 0; x++)
          if (px[x] != 24'h0)
            k = x;
        if (k >= 0) begin
          line.kind = LINE_BAD;
          fail($sformatf("panel line %0d pixel %0d is 0x%06h with no input frame, expected black", n, k, px[k]));
        end else begin
          line.kind = LINE_BLACK;
        end
      end else begin
        for (int x = 0; x < h_active && k < 0; x++)
          if (px[x] != source.pixel(n, x))
            k = x;
        rest_black = 1'b1;
        if (k >= 0)
          for (int x = k; x < h_active; x++)
            if (px[x] != 24'h0)
              rest_black = 1'b0;
        if (k < 0) begin
          line.kind = (n < source.lines) ? LINE_VIDEO : LINE_BLACK;
        end else if (rest_black) begin
          line.kind = (k == 0) ? LINE_BLACK : LINE_CUT;
          if (source.cut_line == n && k > source.cut_pixels)
            fail($sformatf("panel line %0d shows %0d pixels, but only %0d arrived before RX_LOCK fell", n, k, source.cut_pixels));
        end else begin
          line.kind = LINE_BAD;
          want = source.pixel(n, k);
          for (int x = k; x < h_active; x++)
            if (px[x] != source.pixel(n, x) && px[x] != 24'h0) begin
              k = x;
              want = source.pixel(n, x);
              break;
            end
          fail($sformatf("panel line %0d pixel %0d is 0x%06h, expected 0x%06h (input frame %0d)", n, k, px[k], want, source.id));
        end
      end
      active_times.push_back(line.start_time);
      active_kinds.push_back(line.kind);
      if (active_times.size() > 4000) begin
        void'(active_times.pop_front());
        void'(active_kinds.pop_front());
      end
      frame.lines_seen++;
      case (line.kind)
        LINE_VIDEO: begin
          frame.video_lines++;
          frame.pixels_ok += h_active;
          if (frame.black_started)
            fail($sformatf("panel line %0d is video after black lines in the same frame", n));
        end
        LINE_CUT: begin
          frame.cut_lines++;
          frame.pixels_ok += k;
          if (frame.black_started)
            fail($sformatf("panel line %0d shows video after black lines in the same frame", n));
          frame.black_started = 1'b1;
          if (frame.first_black_line < 0)
            frame.first_black_line = n;
        end
        LINE_BLACK: begin
          frame.black_lines++;
          frame.black_started = 1'b1;
          if (frame.first_black_line < 0)
            frame.first_black_line = n;
        end
        default: frame.bad_lines++;
      endcase
      if (line.mid_seen) begin
        if (line.ready_mid)
          frame.ready_high++;
        else
          frame.ready_low++;
      end
      if (panel != null)
        panel.line(n, identify_line(n, px, h_active), line.start_time);
    endfunction

    function void frame_done(bit cut, realtime now);
      frame.interrupted = cut;
      if (frame.bad_lines > 0)
        frame.kind = FRAME_BAD;
      else if (frame.lines_seen == 0)
        frame.kind = FRAME_EMPTY;
      else if (frame.video_lines == frame.lines_seen)
        frame.kind = FRAME_VIDEO;
      else if (frame.black_lines == frame.lines_seen)
        frame.kind = FRAME_BLACK;
      else
        frame.kind = FRAME_CUT;
      if (!cut) begin
        if (frame.policy == POLICY_VIDEO && frame.kind != FRAME_VIDEO)
          fail($sformatf("panel frame %0d is %s, expected video (first black line %0d)", frame.index, frame_kind_name(frame.kind), frame.first_black_line));
        if (frame.policy == POLICY_BLACK && frame.kind != FRAME_BLACK)
          fail($sformatf("panel frame %0d is %s, expected black", frame.index, frame_kind_name(frame.kind)));
        if (frame.kind == FRAME_VIDEO) begin
          if (!frame.source.whole)
            fail($sformatf("panel frame %0d is video from input frame %0d, which did not arrive whole", frame.index, frame.source.id));
          if (frame.ready_low > 0)
            fail($sformatf("link_ready low in %0d active lines of video frame %0d", frame.ready_low, frame.index));
        end
        if (frame.kind == FRAME_BLACK && frame.ready_high > 0)
          fail($sformatf("link_ready high in %0d active lines of black frame %0d", frame.ready_high, frame.index));
      end
      frames.push_back(frame);
      last_frame = frame;
      frame = null;
    endfunction
  endclass

  // IEEE 1149.1 TAP states
  localparam int TAP_RESET = 0;
  localparam int TAP_IDLE = 1;
  localparam int TAP_SELECT_DR = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR = 4;
  localparam int TAP_EXIT1_DR = 5;
  localparam int TAP_PAUSE_DR = 6;
  localparam int TAP_EXIT2_DR = 7;
  localparam int TAP_UPDATE_DR = 8;
  localparam int TAP_SELECT_IR = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR = 11;
  localparam int TAP_EXIT1_IR = 12;
  localparam int TAP_PAUSE_IR = 13;
  localparam int TAP_EXIT2_IR = 14;
  localparam int TAP_UPDATE_IR = 15;

  function automatic int tap_next(int state, bit tms);
    case (state)
      TAP_RESET: return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

endpackage
