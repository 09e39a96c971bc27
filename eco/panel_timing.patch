--- a/doc/integration.rst	2026-12-25 09:32:18.190674605 +0000
+++ b/doc/integration.rst	2026-12-25 09:05:13.593594823 +0000
@@ -291,40 +291,6 @@
    the bridge retrains and sends black frames by itself, but they are worth
    logging.
 
-Panel timing
-~~~~~~~~~~~~
-
-From release 1.2 the panel timing generator follows the input line by line.
-The source's clock is never exactly LINE_CYCLES link cycles per line, so the
-panel sees its active lines at the input's own line period, up to 0.1% and
-a link cycle or two away from LINE_CYCLES. The counted blanking lines last
-LINE_CYCLES exactly, and the last blanking line of each frame takes up the
-drift of the vertical blanking, about 83 cycles either way at 1080p60 with
-CEA timing at the 0.1% bound. Every frame has V_TOTAL lines in order, and
-VB-ID always announces the line that follows. Release 1.1 instead moved
-once a frame and, near the bound, sent lines twice, skipped them or
-announced an active line that did not come.
-
-The panel sees a frame of another length only when the generator moves:
-after a reset, a BIST run, the source's return, a change of the frame
-settings with CTRL.enable set, or an input outside its bounds. A move
-skips or repeats blanking lines and never touches active lines, and the
-panel frames round it can be up to about two frames long while the bridge
-waits for an input frame start in the right place.
-
-Choosing LAG and blanking:
-
-- Any LAG of 1, 2 or 3 works at 1080p60 with CEA or CVT reduced blanking,
-  on two or four lanes, with any TU_VALID that the fit rule allows. LAG 2
-  has the widest margins (over 1,800 link cycles both ways). LAG 3 keeps
-  only 44 to 103 cycles between a line's last read and its reuse at the
-  smallest TU_VALID, so use it only with the TU_VALID that the pixel rate
-  needs (30 on four lanes), which leaves over 1,000.
-- The input's vertical blanking must be LAG + 2 to 240 lines, and its
-  frame V_TOTAL lines.
-- The fit rule keeps ceil(LINE_CYCLES / 200) + 4 cycles free at the end of
-  each active line for lines that follow a fast input.
-
 Production test
 ---------------
 
--- a/doc/interface.rst	2026-12-25 09:32:18.190400050 +0000
+++ b/doc/interface.rst	2026-12-25 09:13:55.354729493 +0000
@@ -120,7 +120,8 @@
 =========================== ============================================
 TMDS_CLK                    12.5 to 82.5 MHz
 horizontal blanking         at least 16 characters
-vertical blanking           at least LAG + 2 lines
+vertical blanking           LAG + 2 to 240 lines
+lines per input frame       V_TOTAL
 input line period           within 0.1% of LINE_CYCLES link cycles
 active width                H_ACTIVE, a multiple of 8, at most 1920
 active lines                V_ACTIVE, at most 2047
@@ -177,9 +178,10 @@
 Bits 0 to 7 of D are the 8b/10b input bits A to H. The scrambler runs in
 normal operation only, never during training.
 
-Line structure. In normal operation the lanes carry one panel line every
-LINE_CYCLES link cycles, starting at the panel timing generator's line
-start. Every used lane carries the same control symbols at the same symbol
+Line structure. In normal operation the lanes carry one panel line from
+each of the panel timing generator's line starts to the next. Most lines
+last LINE_CYCLES link cycles, and the section on panel timing gives the
+length of every line. Every used lane carries the same control symbols at the same symbol
 times. LINE_CYCLES must be at least 16, so that the longest blanking
 sequence fits in a line and the lanes start each line before the next.
 
@@ -196,9 +198,17 @@
   is followed by the MSA: SS, SS, the 16 bytes of the table below, and SE.
   Dummy bytes of 0x00 fill the rest of the line.
 
-An active line carries 3 x H_ACTIVE / lanes data symbols on each lane. It
-fits in its line when 64 x ceil(3 x H_ACTIVE / (lanes x TU_VALID)) + 24 is at
-most 2 x LINE_CYCLES, and software must choose TU_VALID so.
+An active line carries 3 x H_ACTIVE / lanes data symbols on each lane.
+Software must choose TU_VALID so that::
+
+    32 x ceil(3 x H_ACTIVE / (lanes x TU_VALID)) + 12 <= LINE_CYCLES - ceil(LINE_CYCLES / 200) - 4
+
+The left side is the line's data and blanking sequence in link cycles. The
+margin on the right covers active lines that follow an input up to 0.1%
+faster than LINE_CYCLES, and it keeps the last read of a line clear of the
+input line that overwrites it (see Panel timing and lag). At 1080p60 with
+LINE_CYCLES = 1800 the rule allows TU_VALID 27 to 62 on four lanes and 53
+to 62 on two.
 
 VB-ID bits: bit 0 is 1 when the BS starts or continues vertical blanking,
 that is when the next panel line is a blanking line. Bit 3 (NoVideoStream)
@@ -240,15 +250,129 @@
 Panel timing and lag
 --------------------
 
-The panel timing generator counts LINE_CYCLES link cycles per line and
-V_TOTAL lines per frame, and runs in every state. It follows the input:
-each input frame start sets it so that its own frame start comes LAG line
-periods later. It moves only in a blanking line. An input frame start that
-comes during the panel's active lines leaves that panel frame whole, and the
-generator moves one frame later unless the next input frame start comes
-first. Panel line n is therefore sent about LAG lines after input
-line n arrived. The line buffer holds LINES = 4 lines, so LAG must be 1, 2
-or 3.
+The panel timing generator runs in every state and follows the input, so
+that panel line n is sent LAG line periods after input line n arrived. The
+line buffer holds LINES = 4 lines, so LAG must be 1, 2 or 3. The input and
+link clocks are asynchronous, so a real source always runs a little faster
+or slower than LINE_CYCLES, and the generator follows it line by line
+rather than once a frame.
+
+Locked operation. While the generator is locked, every input line n below
+V_ACTIVE sets an anchor, and panel line n starts exactly on it::
+
+    start of panel line n = arrival of input line n + LAG x LINE_CYCLES + D
+
+The arrival is the rising TMDS_CLK edge at which the first data character of
+the line is on TMDS_D, and the start is the rising LINK_CLK edge at which the
+line's first symbol (BE) is on LANE_D. D is the bridge's latency, between 20
+and 60 link cycles. Within one locked frame D varies by at most 2 link
+cycles, one for the pixel FIFO's crossing and one for the phase of the two
+clocks. The anchors fix the start of every active line, so each active line
+lasts as long as its input line, and the lag does not drift over a frame.
+The remaining lines are counted:
+
+============================ ================================================
+Panel line                   Length in link cycles
+============================ ================================================
+0 to V_ACTIVE - 2            from its anchor to the next line's anchor
+V_ACTIVE - 1 to V_TOTAL - 2  exactly LINE_CYCLES
+V_TOTAL - 1                  to the anchor of line 0 of the next input frame
+============================ ================================================
+
+Every locked frame has V_TOTAL lines, numbered 0 to V_TOTAL - 1 in order, so
+no line is sent twice or left out, and every VB-ID tells the truth about the
+line after it. Line V_TOTAL - 1 takes up the drift of the vertical blanking,
+in which the input has no line starts. For an input line period P it lasts::
+
+    LINE_CYCLES + (V_TOTAL - V_ACTIVE + 1) x (P - LINE_CYCLES)
+
+link cycles, to within 2. For example, at 1080p60 with CEA timing
+(LINE_CYCLES = 1800, V_TOTAL = 1125, V_ACTIVE = 1080) and an input 0.1% slow
+(P = 1801.8), the active lines last 1801 or 1802 cycles (1800 to 1803 with
+the crossing's jitter), lines 1079 to 1123 last 1800, and line 1124 lasts
+about 1883. With the input 0.1% fast, line 1124 lasts about 1717.
+
+Lock. Let W = floor(LINE_CYCLES / 4) + 8 link cycles. The generator counts
+its lines as above and compares each anchor with the end of the line before
+it. An anchor that comes between LINE_CYCLES - W and LINE_CYCLES + W cycles
+after that line started ends the line. An anchor that comes earlier unlocks
+the generator, and the line runs to LINE_CYCLES. A line that reaches
+LINE_CYCLES + W cycles while its anchor is still to come (the source
+stopped or broke its bounds) ends there and unlocks the generator. An
+unlocked generator sets no anchors and counts every line at LINE_CYCLES. Within the input bounds a locked generator stays
+locked: at the 0.1% bound line V_TOTAL - 1 differs from LINE_CYCLES by at
+most 241 x 0.001 x LINE_CYCLES + 2 cycles, which is less than W.
+
+Acquisition. The generator checks each input frame start against its count.
+The frame start is in step when it comes within W cycles of the start of
+line V_TOTAL - LAG. An input frame start that finds the generator unlocked,
+or locked and not in step, moves it. A move is made only in a blanking line
+whose blanking sequence announced another blanking line (panel lines
+V_ACTIVE to V_TOTAL - 2), so that no active line is cut or repeated and no
+VB-ID is false:
+
+- If the panel is in such a line, that line ends with the input frame
+  start, or at its cycle 16 if the frame start came earlier, so that it
+  keeps its blanking sequence and MSA. Line V_TOTAL - LAG follows, the
+  generator is locked, and line V_TOTAL - 1 ends on the anchor of line 0.
+  The next input frame start is then in step.
+- Otherwise the panel frame runs on unchanged to line V_TOTAL - LAG - 1,
+  and that line is repeated until the next input frame start comes and
+  moves the generator as above, at most V_TOTAL - 1 times.
+
+A move therefore skips or repeats blanking lines, and the panel frame in
+which it happens has more or fewer than V_TOTAL lines. Moves happen at the
+first input frame after a reset or a BIST run, after the source returns,
+after a change of LINE_CYCLES, V_TOTAL or LAG, and whenever the input breaks
+its bounds, never in normal operation. The generator keeps counting through
+self-refresh, so an exit with the source present needs no move. While
+CTRL.enable is clear the lanes are idle, and every input frame start moves
+the generator at once to cycle 0 of line V_TOTAL - LAG and locks it.
+
+Line buffer. A panel line's words are read as the transfer units need
+them, at most six words ahead of the symbols being sent and never before
+the line's first cycle. A word is sent correctly when it is in the RAM when
+it is read and input line n + 4, which reuses its slot, has not started.
+Counted in link cycles from the start of input line n at the line buffer:
+
+- Word w is in the RAM at most a_w + 12 cycles after that start, where a_w
+  is the arrival of the last pixel pair that it holds (at most the input's
+  active time H_ACTIVE / 2 TMDS cycles).
+- It is read r_w cycles after the panel line's start, which is
+  LAG x LINE_CYCLES + 1 cycles after that input line start.
+- Input line n + 4 starts 4 x P cycles after input line n, within 2.
+
+So the conditions are, for every word w of a line and r_last the read of
+its last word::
+
+    read after write:      a_w + 12 <= LAG x LINE_CYCLES + 1 + r_w
+    read before reuse:     LAG x LINE_CYCLES + 1 + r_last < 4 x P - 2
+
+Neither depends on V_ACTIVE, since the anchors keep the lag of every active
+line the same. The first holds for every LAG, because a_w is less than the
+input line period minus its horizontal blanking. The second binds only at
+LAG 3, where it needs r_last < LINE_CYCLES - 4 x |P - LINE_CYCLES| - 3. The
+last word is read before the line's data ends, so the TU_VALID rule's margin
+of ceil(LINE_CYCLES / 200) + 4 cycles keeps it for every LINE_CYCLES at the
+0.1% bound. At 1080p60 the margins, in link cycles, are:
+
+=========== ===== ====== ========== =============== ================
+Timing      Lanes TU     Data ends  Read after write Read before reuse
+                  VALID  at cycle   LAG 1, worst     LAG 3, worst
+=========== ===== ====== ========== =============== ================
+CEA, 1800   4     27     1701       1892             89
+CEA, 1800   4     62     744        935              1046
+CEA, 1800   2     53     1738       1929             52
+RB, 1825    4     26     1766       1868             49
+RB, 1825    4     62     744        846              1071
+RB, 1825    2     52     1770       1873             44
+=========== ===== ====== ========== =============== ================
+
+The worst case of each column is the input 0.1% slow for the first
+condition and 0.1% fast for the second. The read-after-write margin counts
+r_w down to the data end less 24 cycles, and the read-before-reuse margin
+takes r_last at the data end. LAG 2 has at least 1,850 cycles of margin in
+both. RB is CVT reduced blanking, H_TOTAL 2080, V_TOTAL 1111, at 138.5 MHz.
 
 A panel line whose input line has not been written whole when it is read is
 sent black from the first missing word, and so is the rest of that panel
--- a/rtl/edpb_core.sv	2026-12-25 09:32:18.186283377 +0000
+++ b/rtl/edpb_core.sv	2026-12-25 09:06:09.247283703 +0000
@@ -325,6 +325,7 @@
   );
 
   logic        input_frame_start;
+  logic        input_line_start;
   logic        input_frame_whole;
   logic        line_start;
   logic [10:0] line_number;
@@ -347,6 +348,7 @@
     .pixel_eol        (pixel_eol),
     .bist_active      (bist_active),
     .input_frame_start(input_frame_start),
+    .input_line_start (input_line_start),
     .input_frame_whole(input_frame_whole),
     .read_line_start  (line_start),
     .read_line        (line_number),
@@ -392,6 +394,7 @@
     .sr_inhibit        (sr_inhibit_sync),
     .tmds_cycle_gray   (tmds_cycle_gray),
     .input_frame_start (input_frame_start),
+    .input_line_start  (input_line_start),
     .input_frame_whole (input_frame_whole),
     .line_changed      (line_changed),
     .frame_done        (frame_done),
--- a/rtl/line_buffer.sv	2026-12-25 09:32:18.187125818 +0000
+++ b/rtl/line_buffer.sv	2026-12-25 09:06:09.246779367 +0000
@@ -22,6 +22,7 @@
   input  logic                     pixel_eol,
   input  logic                     bist_active,
   output logic                     input_frame_start,
+  output logic                     input_line_start,
   output logic                     input_frame_whole,
   input  logic                     read_line_start,
   input  logic [10:0]              read_line,
@@ -51,6 +52,8 @@
   logic [8:0]             word_address;
   logic [SLOT_BITS-1:0]   word_slot;
 
+  assign input_line_start = line_begin;
+
   line_packer u_packer (
     .clock       (clock),
     .reset_n     (reset_n),
--- a/rtl/panel_timing.sv	2026-12-25 09:32:18.187661423 +0000
+++ b/rtl/panel_timing.sv	2026-12-25 09:05:37.547376499 +0000
@@ -1,14 +1,14 @@
 // Panel line and frame counter.
-// It counts LINE_CYCLES link cycles per line and V_TOTAL lines per frame,
-// and every input frame start moves it to cycle 0 of line V_TOTAL - LAG so
-// that its own frame start follows LAG lines later. The move is made only in
-// a blanking line. An input frame start during the active lines starts a
-// second counter at the jump position instead. The frame runs on with all
-// its active lines and then repeats its last LAG blanking lines until that
-// counter comes round to the jump line, one frame after the input frame
-// start, where the generator moves. While hold is set it moves at once.
-// Settings are taken at the edge that starts line 0 (frame_load) and in every
-// cycle of hold.
+// While the generator is locked, each input line below V_ACTIVE sets an
+// anchor LAG x LINE_CYCLES cycles after its start, and the panel line of the
+// same number starts on that anchor, so the active lines follow the input's
+// line period and the last blanking line takes up what is left of the frame.
+// Every other line lasts LINE_CYCLES cycles. An input frame start that finds
+// the generator out of step moves it, in a blanking line whose blanking start
+// already announced another blanking line, to line V_TOTAL - LAG, or else
+// holds it in line V_TOTAL - LAG - 1 until the next input frame start. While
+// hold is set every input frame start moves it at once. Settings are taken
+// at the edge that starts line 0 (frame_load) and in every cycle of hold.
 module panel_timing (
   input  logic        clock,
   input  logic        reset_n,
@@ -18,6 +18,7 @@
   input  logic [1:0]  lag,
   input  logic [10:0] active_lines,
   input  logic        input_frame_start,
+  input  logic        input_line_start,
   output logic        frame_load,
   output logic        line_begin,
   output logic        frame_begin,
@@ -25,103 +26,208 @@
   output logic        last_line
 );
 
-  // A move this many cycles into a line renames that line instead of
-  // starting a new one, so a line start is never followed by a second one a
-  // few cycles later. A line cut later still holds the blanking sequence and
-  // the MSA.
-  localparam logic [15:0] RENAME_CYCLES = 16'd16;
+  // A move waits until this cycle of its line, so that the line keeps its
+  // blanking sequence and MSA and the lanes never see two line starts a few
+  // cycles apart.
+  localparam logic [15:0] CUT_CYCLES = 16'd16;
 
-  logic [15:0] cycle;
+  // frame settings
   logic [15:0] cycle_last;
   logic [10:0] line_last;
   logic [10:0] jump_line;
+  logic [10:0] wait_line;
+  logic [17:0] lag_cycles;
+  logic [15:0] window;
+
+  // position
+  logic [15:0] cycle;
+  logic [10:0] next_line;
   logic        line_end;
+  logic        plain_end;
   logic        blank_line;
 
-  // position the generator would have, had it moved at the input frame start
-  logic        pending;
-  logic [15:0] shadow_cycle;
-  logic [10:0] shadow_line;
-  logic [10:0] shadow_next;
-  logic        shadow_end;
-
-  // move to the jump line
+  // anchors
+  logic [17:0] stamp;
+  logic [17:0] due [4];
+  logic [1:0]  write_pointer;
+  logic [1:0]  read_pointer;
+  logic [2:0]  anchors;
+  logic [10:0] head_line;
+  logic [10:0] input_line;
+  logic [10:0] started_line;
+  logic        anchor_due;
+  logic        anchored_next;
+  logic        early_enough;
+  logic        too_late;
+  logic        anchor_end;
+  logic        anchor_fault;
+  logic        push;
+  logic        pop;
+
+  // lock and acquisition
+  logic        locked;
+  logic        waiting;
+  logic [10:0] repeats;
+  logic        armed;
+  logic        in_step;
+  logic        movable;
+  logic        acquire;
   logic        move;
-  logic        cut;
+  logic        locked_next;
+  logic        repeat_line;
 
-  assign line_end = cycle >= cycle_last;
-  assign last_line = line >= line_last;
   assign blank_line = line >= active_lines;
+  assign last_line = line >= line_last;
+  assign plain_end = cycle >= cycle_last;
+  assign next_line = last_line ? 11'd0 : line + 11'd1;
 
-  assign shadow_end = shadow_cycle >= cycle_last;
-  assign shadow_next = (shadow_line >= line_last) ? 11'd0 : shadow_line + 11'd1;
-
-  assign move = (blank_line || hold) && (input_frame_start || (pending && shadow_end && (shadow_next == jump_line)));
-  assign cut = move && (cycle >= RENAME_CYCLES);
-  assign frame_load = line_end && last_line && !move && !pending;
+  // Anchors are kept for consecutive input lines of one frame, so the head's
+  // line number follows from the first one pushed.
+  assign anchor_due = (anchors != 3'd0) && (stamp == due[read_pointer]);
+  assign anchored_next = locked && (next_line < active_lines);
+  assign early_enough = {1'b0, cycle} + {1'b0, window} >= {1'b0, cycle_last};
+  assign too_late = {1'b0, cycle} >= {1'b0, cycle_last} + {1'b0, window};
+  assign anchor_end = anchor_due && anchored_next && (head_line == next_line) && early_enough;
+  assign anchor_fault = locked && ((anchor_due && !anchor_end) || (anchored_next && too_late && !anchor_end));
+
+  // The panel is in step when the input frame start comes within the window
+  // of the start of line V_TOTAL - LAG.
+  assign in_step = ((line == jump_line) && (cycle < window))
+                || ((line == wait_line) && ({1'b0, cycle} + {1'b0, window} > {1'b0, cycle_last}));
+  assign movable = blank_line && !last_line;
+  assign acquire = input_frame_start && !hold && !(locked && in_step) && movable;
+  assign move = (input_frame_start && hold)
+             || ((acquire || armed) && ((cycle >= CUT_CYCLES) || plain_end));
+
+  assign repeat_line = waiting && (line == wait_line) && (repeats != line_last);
+
+  assign line_end = move || anchor_end || (anchored_next ? too_late : plain_end);
+  assign frame_load = line_end && last_line && !move;
+
+  assign started_line = input_frame_start ? 11'd0 : input_line + 11'd1;
+  assign locked_next = input_frame_start ? (hold || (locked && in_step) || acquire) : (locked && !anchor_fault);
+  assign push = input_line_start && locked_next && (started_line < active_lines) && (anchors != 3'd4);
+  assign pop = anchor_due && !input_frame_start;
 
   // The limits reset to 0, so the first cycle after reset ends a frame and
   // loads the real settings.
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
-      cycle <= 16'd0;
-      line <= 11'd0;
       cycle_last <= 16'd0;
       line_last <= 11'd0;
       jump_line <= 11'd0;
+      wait_line <= 11'd0;
+      lag_cycles <= 18'd0;
+      window <= 16'd0;
+    end else if (frame_load || hold) begin
+      cycle_last <= line_cycles - 16'd1;
+      line_last <= v_total - 11'd1;
+      jump_line <= v_total - {9'd0, lag};
+      wait_line <= v_total - {9'd0, lag} - 11'd1;
+      lag_cycles <= ({2'd0, line_cycles} & {18{lag[0]}}) + ({1'd0, line_cycles, 1'b0} & {18{lag[1]}});
+      window <= {2'd0, line_cycles[15:2]} + 16'd8;
+    end
+  end
+
+  // line and cycle
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      cycle <= 16'd0;
+      line <= 11'd0;
       line_begin <= 1'b0;
       frame_begin <= 1'b0;
     end else begin
-      line_begin <= line_end || cut;
+      line_begin <= line_end;
       frame_begin <= frame_load;
-
-      // a pending move goes back to the jump line instead of a frame start
-      if (move) begin
-        cycle <= 16'd0;
-        line <= jump_line;
-      end else if (line_end) begin
+      if (line_end) begin
         cycle <= 16'd0;
-        if (!last_line) begin
-          line <= line + 11'd1;
-        end else if (pending) begin
+        if (move) begin
           line <= jump_line;
-        end else begin
-          line <= 11'd0;
+        end else if (!repeat_line) begin
+          line <= next_line;
         end
       end else begin
         cycle <= cycle + 16'd1;
       end
+    end
+  end
+
+  // anchor queue
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      stamp <= 18'd0;
+      write_pointer <= 2'd0;
+      read_pointer <= 2'd0;
+      anchors <= 3'd0;
+      head_line <= 11'd0;
+      input_line <= 11'd0;
+    end else begin
+      stamp <= stamp + 18'd1;
+      if (input_line_start) begin
+        input_line <= started_line;
+      end
 
-      if (frame_load || hold) begin
-        cycle_last <= line_cycles - 16'd1;
-        line_last <= v_total - 11'd1;
-        jump_line <= v_total - {9'd0, lag};
+      // a frame start or a lost lock empties the queue
+      if (input_frame_start || anchor_fault) begin
+        read_pointer <= write_pointer + {1'b0, push};
+        write_pointer <= write_pointer + {1'b0, push};
+        anchors <= 3'd0;
+        if (push) begin
+          read_pointer <= write_pointer;
+          anchors <= 3'd1;
+          head_line <= started_line;
+        end
+      end else begin
+        if (push) begin
+          write_pointer <= write_pointer + 2'd1;
+        end
+        if (pop) begin
+          read_pointer <= read_pointer + 2'd1;
+          head_line <= head_line + 11'd1;
+        end else if (push && (anchors == 3'd0)) begin
+          head_line <= started_line;
+        end
+        anchors <= anchors + {2'd0, push} - {2'd0, pop};
       end
     end
   end
 
-  // second counter
+  always_ff @(posedge clock) begin
+    if (push) begin
+      due[write_pointer] <= stamp + lag_cycles;
+    end
+  end
+
+  // lock, acquisition and the held line
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
-      pending <= 1'b0;
-      shadow_cycle <= 16'd0;
-      shadow_line <= 11'd0;
+      locked <= 1'b0;
+      waiting <= 1'b0;
+      repeats <= 11'd0;
+      armed <= 1'b0;
     end else begin
+      if (input_frame_start) begin
+        locked <= locked_next;
+      end else if (anchor_fault) begin
+        locked <= 1'b0;
+      end
+
       if (move || hold) begin
-        pending <= 1'b0;
-      end else if (input_frame_start) begin
-        pending <= 1'b1;
+        armed <= 1'b0;
+      end else if (acquire) begin
+        armed <= 1'b1;
       end
-      if (input_frame_start) begin
-        shadow_cycle <= 16'd0;
-        shadow_line <= jump_line;
-      end else if (pending) begin
-        if (shadow_end) begin
-          shadow_cycle <= 16'd0;
-          shadow_line <= shadow_next;
-        end else begin
-          shadow_cycle <= shadow_cycle + 16'd1;
-        end
+
+      if (input_frame_start && !locked_next && !hold) begin
+        waiting <= 1'b1;
+      end else if (move || hold || (line_end && (line == wait_line) && !repeat_line)) begin
+        waiting <= 1'b0;
+      end
+
+      if (!waiting || move) begin
+        repeats <= 11'd0;
+      end else if (line_end && repeat_line) begin
+        repeats <= repeats + 11'd1;
       end
     end
   end
--- a/rtl/sr_ctrl.sv	2026-12-25 09:32:18.188401160 +0000
+++ b/rtl/sr_ctrl.sv	2026-12-25 09:06:09.246124117 +0000
@@ -27,6 +27,7 @@
   input  logic        sr_inhibit,
   input  logic [2:0]  tmds_cycle_gray,
   input  logic        input_frame_start,
+  input  logic        input_line_start,
   input  logic        input_frame_whole,
   input  logic        line_changed,
   input  logic        frame_done,
@@ -109,6 +110,7 @@
     .lag              (lag),
     .active_lines     (frame_v_active),
     .input_frame_start(input_frame_start),
+    .input_line_start (input_line_start),
     .frame_load       (frame_load),
     .line_begin       (tick),
     .frame_begin      (frame_tick),
