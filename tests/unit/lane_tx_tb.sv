// Unit testbench of lane_tx

module lane_tx_tb;

  import edpb_pkg::*;

  localparam int MAX_CYCLES = 1 << 16;
  localparam int MAX_SYMBOLS = 8192;
  localparam int CUT_WINDOW = 12;

  // DUT
  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        lane_reset = 1'b1;
  logic        lanes4 = 1'b1;
  logic [5:0]  tu_valid = 6'd30;
  logic [10:0] h_active = 11'd64;
  logic [10:0] v_active = 11'd480;
  logic [15:0] h_total = 16'd800;
  logic [10:0] v_total = 11'd525;
  logic [15:0] mvid = 16'h1234;
  logic [15:0] nvid = 16'h8000;
  logic [1:0]  link_mode = MODE_EIDLE;
  logic        line_start = 1'b0;
  logic [2:0]  line_kind = LINE_IDLE;
  logic        next_blank = 1'b0;
  logic        read_request;
  logic        read_valid;
  logic [63:0] read_word;
  logic [79:0] lane_data;
  logic [3:0]  lane_eidle;

  lane_tx dut (.*);

  always #4 clock = ~clock;

  int errors = 0;
  int posedges = 0;

  always @(posedge clock) posedges <= posedges + 1;

  // 8b/10b reference, abcdei and fghj written a first
  logic [5:0] six_table [32];
  logic [3:0] four_table [8];
  logic       decode_valid [2][1024];
  logic [8:0] decode_symbol [2][1024];

  function automatic int ones(input logic [9:0] code);
    int count = 0;
    for (int i = 0; i < 10; i++) count += code[i];
    return count;
  endfunction

  // returns the 10-bit code in wire order (bit 0 = a) for disparity rd (1 = positive)
  function automatic logic [9:0] encode(input logic [7:0] value, input logic control, input logic rd);
    logic [5:0] six;
    logic [3:0] four;
    logic       rd_middle;
    int         x = int'(value[4:0]);
    int         y = int'(value[7:5]);
    logic [9:0] code;
    six = (control && x == 28) ? 6'b001111 : six_table[x];
    if (($countones(six) != 3) || (six == 6'b111000)) begin
      if (rd) six = ~six;
    end
    rd_middle = ($countones(six) == 3) ? rd : ($countones(six) > 3);
    four = four_table[y];
    if (y == 7 && (control || (!rd_middle && (x == 17 || x == 18 || x == 20))
                   || (rd_middle && (x == 11 || x == 13 || x == 14)))) begin
      four = 4'b0111;
    end
    if (control && x == 28 && (y == 1 || y == 2 || y == 5 || y == 6)) begin
      four = ~four;
    end
    if (rd_middle && (($countones(four) != 2) || four == 4'b1100 || (control && x == 28))) begin
      four = ~four;
    end
    for (int i = 0; i < 6; i++) code[i] = six[5 - i];
    for (int i = 0; i < 4; i++) code[6 + i] = four[3 - i];
    return code;
  endfunction

  function automatic logic [9:0] wire_code(input string letters);
    logic [9:0] code;
    for (int i = 0; i < 10; i++) code[i] = (letters[i] == "1");
    return code;
  endfunction

  task automatic expect_code(input logic [7:0] value, input logic control, input logic rd, input string letters);
    if (encode(value, control, rd) != wire_code(letters)) begin
      $display("ERROR: reference code of %s%0d.%0d rd%0d", control ? "K" : "D", value[4:0], value[7:5], rd);
      errors++;
    end
  endtask

  task automatic build_tables();
    six_table = '{6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
                  6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
                  6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
                  6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
    four_table = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
    for (int rd = 0; rd < 2; rd++) begin
      for (int code = 0; code < 1024; code++) decode_valid[rd][code] = 1'b0;
    end

    // published codes
    expect_code(8'h00, 0, 0, "1001110100");
    expect_code(8'h00, 0, 1, "0110001011");
    expect_code(8'h4A, 0, 0, "0101010101");
    expect_code(8'hCB, 0, 1, "1101000110");
    expect_code(8'hB5, 0, 0, "1010101010");
    expect_code(8'h07, 0, 0, "1110001011");
    expect_code(8'h07, 0, 1, "0001110100");
    expect_code(8'hF1, 0, 0, "1000110111");
    expect_code(8'hF1, 0, 1, "1000110001");
    expect_code(8'hEB, 0, 0, "1101001110");
    expect_code(8'hEB, 0, 1, "1101001000");
    expect_code(8'hFF, 0, 0, "1010110001");
    expect_code(8'hBC, 1, 0, "0011111010");
    expect_code(8'hBC, 1, 1, "1100000101");
    expect_code(8'h1C, 1, 0, "0011110100");
    expect_code(8'h1C, 1, 1, "1100001011");
    expect_code(8'h5C, 1, 0, "0011110101");
    expect_code(8'h5C, 1, 1, "1100001010");
    expect_code(8'hFB, 1, 0, "1101101000");
    expect_code(8'hFB, 1, 1, "0010010111");
    expect_code(8'hF7, 1, 0, "1110101000");
    expect_code(8'hFD, 1, 0, "1011101000");
    expect_code(8'hFE, 1, 0, "0111101000");

    // decode map, with the code rules checked on the way
    for (int symbol = 0; symbol < 256 + 7; symbol++) begin
      logic [7:0] value;
      logic       control;
      control = (symbol >= 256);
      case (symbol - 256)
        0: value = SYMBOL_BS;
        1: value = SYMBOL_SR;
        2: value = SYMBOL_BE;
        3: value = SYMBOL_FS;
        4: value = SYMBOL_FE;
        5: value = SYMBOL_SS;
        6: value = SYMBOL_SE;
        default: value = symbol[7:0];
      endcase
      for (int rd = 0; rd < 2; rd++) begin
        logic [9:0] code;
        int         disparity;
        int         run;
        code = encode(value, control, rd[0]);
        disparity = 2 * ones(code) - 10;
        if (!(disparity == 0 || (rd == 0 && disparity == 2) || (rd == 1 && disparity == -2))) begin
          $display("ERROR: reference disparity of %h/%0d", value, control);
          errors++;
        end
        run = 1;
        for (int i = 1; i < 10; i++) begin
          run = (code[i] == code[i - 1]) ? run + 1 : 1;
          if (run > 5) begin
            $display("ERROR: reference run length of %h/%0d", value, control);
            errors++;
          end
        end
        if (decode_valid[rd][code]) begin
          $display("ERROR: reference code %b used twice", code);
          errors++;
        end
        decode_valid[rd][code] = 1'b1;
        decode_symbol[rd][code] = {control, value};
      end
    end
  endtask

  // scrambler reference
  function automatic logic [7:0] key_of(input logic [15:0] lfsr);
    logic [7:0] key;
    for (int i = 0; i < 8; i++) begin
      key[i] = lfsr[15];
      lfsr = {lfsr[14:0], 1'b0} ^ (key[i] ? 16'h0039 : 16'h0000);
    end
    return key;
  endfunction

  function automatic logic [15:0] advance(input logic [15:0] lfsr);
    for (int i = 0; i < 8; i++) lfsr = {lfsr[14:0], 1'b0} ^ (lfsr[15] ? 16'h0039 : 16'h0000);
    return lfsr;
  endfunction

  // expected lanes, by input cycle
  logic [3:0] expect_idle [MAX_CYCLES];
  logic       expect_normal [MAX_CYCLES];
  logic       expect_care [MAX_CYCLES];
  logic [8:0] expect_symbol [MAX_CYCLES][4][2];
  int         driven = 0;
  int         first_active = -1;

  // line buffer model, counting pattern
  int          line_number = 0;
  int          request_count = 0;
  int          request_limit = 0;
  logic        request_check = 1'b0;
  logic [4:0]  request_pipe = '0;
  logic [63:0] word_pipe [5];

  function automatic logic [63:0] pattern_word(input int line, input int word);
    logic [63:0] value;
    for (int b = 0; b < 8; b++) value[8 * b +: 8] = 8'(line * 29 + 3 + 8 * word + b);
    return value;
  endfunction

  always @(posedge clock) begin
    if (line_start && read_request) begin
      $display("ERROR: read request beside line_start at cycle %0d", posedges);
      errors++;
    end
    if (lane_reset && read_request) begin
      $display("ERROR: read request in lane reset at cycle %0d", posedges);
      errors++;
    end
    if (line_start) begin
      if (request_check && request_count != request_limit) begin
        $display("ERROR: line %0d had %0d read requests, expected %0d", line_number, request_count,
                 request_limit);
        errors++;
      end
      line_number <= line_number + 1;
      request_count <= 0;
      request_limit <= (line_kind == LINE_VIDEO) ? 3 * h_active / 8 : 0;
      request_check <= 1'b1;
    end else if (read_request) begin
      request_count <= request_count + 1;
      if (request_count >= request_limit) begin
        $display("ERROR: read request %0d past the line's %0d words at cycle %0d", request_count,
                 request_limit, posedges);
        errors++;
      end
    end
    request_pipe <= {request_pipe[3:0], read_request};
    word_pipe[0] <= pattern_word(line_number, request_count);
    word_pipe[1] <= word_pipe[0];
    word_pipe[2] <= word_pipe[1];
    word_pipe[3] <= word_pipe[2];
    word_pipe[4] <= word_pipe[3];
  end

  assign read_valid = request_pipe[4];
  assign read_word = request_pipe[4] ? word_pipe[4] : 64'hDEAD_BEEF_0BAD_F00D;

  // line layout reference
  logic [8:0] line_symbols [4][MAX_SYMBOLS];
  logic       line_blank_start [MAX_SYMBOLS];
  int         line_length = 0;
  int         line_pointer = 0;
  logic       line_active = 1'b0;
  logic       active_before = 1'b0;
  int         blank_count = 0;
  int         tps2_step = 0;

  function automatic int used_lanes();
    return lanes4 ? 4 : 2;
  endfunction

  task automatic put_common(input logic [8:0] symbol);
    for (int l = 0; l < 4; l++) line_symbols[l][line_length] = symbol;
    line_blank_start[line_length] = 1'b0;
    line_length++;
  endtask

  task automatic put_blanking(input logic [7:0] vb_id, input logic msa);
    line_blank_start[line_length] = 1'b1;
    for (int l = 0; l < 4; l++) line_symbols[l][line_length] = {1'b1, SYMBOL_BS};
    line_length++;
    put_common({1'b0, vb_id});
    put_common({1'b0, mvid[7:0]});
    put_common(9'h000);
    if (msa) begin
      logic [7:0] bytes [16];
      bytes = '{8'h00, mvid[15:8], mvid[7:0], h_total[15:8], h_total[7:0], {5'd0, v_total[10:8]},
                v_total[7:0], {5'd0, h_active[10:8]}, h_active[7:0], {5'd0, v_active[10:8]},
                v_active[7:0], 8'h00, nvid[15:8], nvid[7:0], 8'h20, 8'h00};
      put_common({1'b1, SYMBOL_SS});
      put_common({1'b1, SYMBOL_SS});
      for (int i = 0; i < 16; i++) put_common({1'b0, bytes[i]});
      put_common({1'b1, SYMBOL_SE});
    end
  endtask

  task automatic build_line(input logic [2:0] kind, input logic blank);
    line_length = 0;
    line_pointer = 0;
    if (kind == LINE_VIDEO || kind == LINE_BLACK) begin
      int lanes = used_lanes();
      int count = 3 * h_active / lanes;
      int t = 0;
      put_common({1'b1, SYMBOL_BE});
      for (int m = 0; m < count;) begin
        if (t < tu_valid) begin
          for (int l = 0; l < 4; l++) begin
            int slice = m / 2;
            int word = slice / (4 / lanes);
            int index = (slice % (4 / lanes)) * 2 * lanes + 2 * l + m % 2;
            logic [63:0] value = pattern_word(line_number + 1, word);
            line_symbols[l][line_length] = (kind == LINE_VIDEO && l < lanes) ? {1'b0, value[8 * index +: 8]} : 9'h000;
          end
          line_blank_start[line_length] = 1'b0;
          line_length++;
          m++;
        end else if (t == 63) begin
          put_common({1'b1, SYMBOL_FE});
        end else if (t == int'(tu_valid)) begin
          put_common({1'b1, SYMBOL_FS});
        end else begin
          put_common(9'h000);
        end
        t = (t + 1) % 64;
      end
      put_blanking({7'h08, blank}, 1'b0);
    end else if (kind == LINE_IDLE) begin
      put_blanking(8'h19, 1'b0);
    end else begin
      put_blanking({1'b0, kind == LINE_ENTRY, 5'b01000, blank}, (kind == LINE_BLANK || kind == LINE_ENTRY) && active_before);
    end
    active_before = (kind == LINE_VIDEO || kind == LINE_BLACK);
  endtask

  // one input cycle, applied at the falling edge before it is sampled
  task automatic drive(input logic [1:0] mode, input logic start, input logic [2:0] kind, input logic blank);
    int c;
    @(negedge clock);
    c = posedges + 1;
    link_mode = mode;
    line_start = start;
    line_kind = kind;
    next_blank = blank;
    if (mode != MODE_EIDLE && first_active < 0) first_active = c;
    if (start) begin
      build_line(kind, blank);
      line_active = 1'b1;
    end
    expect_idle[c] = (mode == MODE_EIDLE) ? 4'hF : (lanes4 ? 4'h0 : 4'hC);
    expect_normal[c] = (mode == MODE_NORMAL);
    expect_care[c] = 1'b1;
    if (mode != MODE_NORMAL) begin
      blank_count = 0;
      line_active = 1'b0;
      active_before = 1'b0;
    end
    tps2_step = (mode == MODE_TPS2) ? tps2_step : 0;
    for (int k = 0; k < 2; k++) begin
      for (int l = 0; l < 4; l++) begin
        case (mode)
          MODE_TPS1: expect_symbol[c][l][k] = {1'b0, 8'h4A};
          MODE_TPS2: expect_symbol[c][l][k] = (tps2_step < 4) ? ((tps2_step % 2 == 0) ? {1'b1, 8'hBC} : {1'b0, 8'hCB})
                                                              : {1'b0, 8'h4A};
          MODE_NORMAL: expect_symbol[c][l][k] = (line_active && line_pointer < line_length)
                                                ? line_symbols[l][line_pointer] : 9'h000;
          default: expect_symbol[c][l][k] = 9'h000;
        endcase
      end
      if (mode == MODE_NORMAL && line_active && line_pointer < line_length) begin
        if (line_blank_start[line_pointer]) begin
          for (int l = 0; l < 4; l++) expect_symbol[c][l][k] = {1'b1, (blank_count == 0) ? SYMBOL_SR : SYMBOL_BS};
          blank_count = (blank_count + 1) % 512;
        end
        line_pointer++;
      end
      if (mode == MODE_TPS2) tps2_step = (tps2_step + 1) % 10;
    end
    driven = c;
  endtask

  task automatic run_mode(input logic [1:0] mode, input int cycles);
    repeat (cycles) drive(mode, 1'b0, LINE_IDLE, 1'b0);
  endtask

  task automatic run_line(input logic [2:0] kind, input logic blank, input int cycles);
    drive(MODE_NORMAL, 1'b1, kind, blank);
    repeat (cycles - 1) drive(MODE_NORMAL, 1'b0, LINE_IDLE, 1'b0);
  endtask

  // a line long enough for its transfer units and blanking
  function automatic int line_cycles();
    int count = 3 * h_active / used_lanes();
    int units = int'(tu_valid);
    return (64 * ((count + units - 1) / units) + 24) / 2 + 8;
  endfunction

  task automatic train();
    run_mode(MODE_EIDLE, 12);
    run_mode(MODE_TPS1, 24);
    run_mode(MODE_TPS2, 23);
  endtask

  // lane checker
  int         latency = -1;
  logic [3:0] disparity = '0;
  logic [15:0] lfsr = 16'hFFFF;
  int         checked_symbols = 0;
  int         checked_pixels = 0;
  int         seen_sr = 0;
  int         seen_msa = 0;

  always @(negedge clock) begin
    int c;
    if (reset_n) begin
      if (latency < 0 && lane_eidle != 4'hF) begin
        latency = posedges - first_active;
        $display("lane latency %0d cycles", latency);
      end
      c = (latency < 0) ? -1 : posedges - latency;
      for (int l = 0; l < 4; l++) begin
        logic idle;
        idle = (c < 0 || c > driven) ? 1'b1 : expect_idle[c][l];
        if (lane_eidle[l] != idle) begin
          $display("ERROR: lane %0d eidle %0d, expected %0d, at cycle %0d", l, lane_eidle[l], idle, posedges);
          errors++;
        end
        if (lane_eidle[l]) begin
          disparity[l] = 1'b0;
          if (lane_data[20 * l +: 20] != '0) begin
            $display("ERROR: lane %0d data not 0 in electrical idle at cycle %0d", l, posedges);
            errors++;
          end
        end
      end
      if (c >= 0 && c <= driven && expect_idle[c] != 4'hF) begin
        for (int k = 0; k < 2; k++) begin
          logic [8:0] got [4];
          logic       seed;
          logic [7:0] key;
          for (int l = 0; l < 4; l++) begin
            logic [9:0] code;
            got[l] = 9'h000;
            if (!expect_idle[c][l]) begin
              code = lane_data[20 * l + 10 * k +: 10];
              if (!decode_valid[disparity[l]][code]) begin
                $display("ERROR: lane %0d invalid code %b for disparity %0d at cycle %0d", l, code, disparity[l],
                         posedges);
                errors++;
              end else begin
                got[l] = decode_symbol[disparity[l]][code];
                disparity[l] ^= (ones(code) != 5);
              end
            end
          end
          // descramble
          seed = got[0] == {1'b1, SYMBOL_SR};
          key = key_of(lfsr);
          if (expect_normal[c]) begin
            for (int l = 0; l < 4; l++) begin
              if (!got[l][8]) got[l][7:0] ^= key;
            end
            lfsr = seed ? 16'hFFFF : advance(lfsr);
          end
          if (expect_care[c]) begin
            for (int l = 0; l < 4; l++) begin
              if (!expect_idle[c][l]) begin
                checked_symbols++;
                if (got[l] != expect_symbol[c][l][k]) begin
                  $display("ERROR: lane %0d symbol %0d got %s%h expected %s%h (input cycle %0d)", l, k,
                           got[l][8] ? "K" : "D", got[l][7:0], expect_symbol[c][l][k][8] ? "K" : "D",
                           expect_symbol[c][l][k][7:0], c);
                  errors++;
                end
              end
            end
          end
          if (got[0] == {1'b1, SYMBOL_SR}) seen_sr++;
          if (got[0] == {1'b1, SYMBOL_SE}) seen_msa++;
        end
      end
      if (errors > 20) begin
        $display("FAIL: too many errors");
        $fatal(1);
      end
    end
  end

  // pixels that reached the lanes
  always @(negedge clock) begin
    if (latency >= 0 && posedges - latency >= 0 && posedges - latency <= driven && expect_normal[posedges - latency]
        && expect_care[posedges - latency]) begin
      for (int k = 0; k < 2; k++) begin
        if (!expect_symbol[posedges - latency][0][k][8] && expect_symbol[posedges - latency][0][k][7:0] != 8'h00) begin
          checked_pixels++;
        end
      end
    end
  end

  // mark the cycles before a cut as free, since the cut line's tail is dropped
  task automatic free_before(input int cycle, input int window);
    for (int c = cycle - window; c < cycle; c++) expect_care[c] = 1'b0;
  endtask

  initial begin
    build_tables();
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    repeat (3) @(negedge clock);
    lane_reset = 1'b0;

    // training, idle pattern, four lanes
    lanes4 = 1'b1;
    h_active = 11'd64;
    tu_valid = 6'd30;
    train();
    run_line(LINE_IDLE, 1'b1, 40);
    run_line(LINE_IDLE, 1'b1, 40);
    run_line(LINE_VIDEO, 1'b0, line_cycles());
    run_line(LINE_VIDEO, 1'b1, line_cycles());
    run_line(LINE_BLANK, 1'b1, 40);
    run_line(LINE_BLANK, 1'b1, 40);
    tu_valid = 6'd7;
    run_line(LINE_VIDEO, 1'b0, line_cycles());
    run_line(LINE_VIDEO, 1'b1, line_cycles());
    run_line(LINE_BLANK, 1'b1, 40);
    run_line(LINE_BLACK, 1'b0, line_cycles());
    run_line(LINE_BLACK, 1'b1, line_cycles());
    run_line(LINE_ENTRY, 1'b1, 40);
    run_mode(MODE_EIDLE, 30);

    // two lanes
    lanes4 = 1'b0;
    tu_valid = 6'd30;
    train();
    run_line(LINE_IDLE, 1'b1, 40);
    run_line(LINE_VIDEO, 1'b0, line_cycles());
    tu_valid = 6'd7;
    run_line(LINE_VIDEO, 1'b1, line_cycles());
    run_line(LINE_BLANK, 1'b1, 40);
    run_line(LINE_BLACK, 1'b1, line_cycles());
    run_line(LINE_BLANK, 1'b1, 40);

    // full rate, odd and even transfer units
    h_active = 11'd1920;
    tu_valid = 6'd62;
    run_line(LINE_VIDEO, 1'b0, line_cycles());
    tu_valid = 6'd61;
    run_line(LINE_VIDEO, 1'b0, line_cycles());
    run_mode(MODE_EIDLE, 30);
    lanes4 = 1'b1;
    train();
    run_line(LINE_IDLE, 1'b1, 40);
    tu_valid = 6'd62;
    run_line(LINE_VIDEO, 1'b0, line_cycles());
    tu_valid = 6'd61;
    run_line(LINE_VIDEO, 1'b0, line_cycles());

    // lines cut short by the next line start, in mid-data and with reads in flight
    h_active = 11'd64;
    tu_valid = 6'd7;
    run_line(LINE_VIDEO, 1'b0, 30);
    free_before(driven + 1, CUT_WINDOW);
    request_check = 1'b0;
    run_line(LINE_VIDEO, 1'b0, line_cycles());
    h_active = 11'd1920;
    tu_valid = 6'd62;
    run_line(LINE_VIDEO, 1'b0, 12);
    free_before(driven + 1, CUT_WINDOW);
    request_check = 1'b0;
    h_active = 11'd64;
    tu_valid = 6'd7;
    run_line(LINE_VIDEO, 1'b0, line_cycles());
    run_line(LINE_BLANK, 1'b1, 40);

    // lane reset in mid-line
    run_line(LINE_VIDEO, 1'b0, 25);
    request_check = 1'b0;
    lane_reset = 1'b1;
    for (int c = driven - latency; c <= driven; c++) expect_idle[c] = 4'hF;
    run_mode(MODE_EIDLE, 10);
    lane_reset = 1'b0;
    tu_valid = 6'd30;
    train();
    run_line(LINE_IDLE, 1'b1, 40);
    run_line(LINE_VIDEO, 1'b0, line_cycles());
    run_line(LINE_BLANK, 1'b1, 40);

    // SR in place of every 512th BS
    repeat (520) run_line(LINE_IDLE, 1'b1, 10);
    run_mode(MODE_EIDLE, 40);

    $display("checked %0d symbols, %0d pixel symbols, %0d SR, %0d MSA", checked_symbols, checked_pixels, seen_sr,
             seen_msa);
    if (latency < 0 || checked_pixels < 1000 || seen_sr < 5 || seen_msa < 4) begin
      $display("ERROR: coverage too low");
      errors++;
    end
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(8 * (MAX_CYCLES - 100));
    $display("FAIL: time-out");
    $fatal(1);
  end

endmodule
