Interface specification
=======================

HEADWATER-EDPB takes DVI-mode TMDS video from the HDMI receive PHY, keeps
four lines of it, and sends it to an eDP panel over two or four DisplayPort
lanes at 2.43 Gbit/s. While the picture is still, it lets the panel refresh
itself from its own memory and stops the lanes. This page gives everything
that can be seen at the chip's ports, at the PHY's pins and in the registers.
A testbench is written from this page alone.

Chip ports
----------

All digital ports use sg13g2 I/O cells at 3.3 V. The PHY's pads belong to
the PHY macro and are wired to the chip ports of the same name.

=============== ===== =============================================== =========
Port            Dir   Function                                        Scan role
=============== ===== =============================================== =========
rst_n           in    chip reset, active low
tck             in    JTAG clock, scan clock in test mode
tms             in    JTAG mode select
tdi             in    JTAG data in
trst_n          in    JTAG reset, active low
tdo             out   JTAG data out, changes on the falling TCK edge
scan_en         in    scan enable, used only in test mode
irq_n           out   interrupt, active low
spi_sclk        in    SPI clock                                       scan in 0
spi_cs_n        in    SPI chip select, active low                     scan in 1
spi_mosi        in    SPI data in                                     scan in 2
edp_hpd         in    panel hot-plug, high while a panel is attached  scan in 3
hdmi_5v         in    source present, high while the source drives    scan in 4
sr_inhibit      in    high holds self-refresh off                     scan in 5
spi_miso        out   SPI data out                                    scan out 0
hdmi_hpd        out   hot-plug to the source                          scan out 1
panel_vdd_en    out   panel supply enable                             scan out 2
panel_bl_en     out   backlight enable                                scan out 3
sr_active       out   high while the panel refreshes itself           scan out 4
link_ready      out   high while the link is trained and sends video  scan out 5
phy_refclk      in    121.5 MHz link reference, to the PHY
hdmi_clk_p      in    HDMI clock, to the PHY
hdmi_clk_n      anlg  HDMI clock, to the PHY
hdmi_d0_p ..    anlg  HDMI data pairs 0 to 2, to the PHY
hdmi_d2_n
edp_l0_p ..     anlg  eDP lane pairs 0 to 3, from the PHY
edp_l3_n
phy_rext        anlg  PHY bias resistor
=============== ===== =============================================== =========

In functional mode the scan roles have no effect. Test mode is entered only
through the TAP (see JTAG).

PHY pins
--------

The PHY (``edpb_phy``) is a hard macro. Its core-side pins are listed below.
All times are at the PHY's pins.

=============== ===== ===========================================================
Pin             Dir   Function
=============== ===== ===========================================================
TMDS_CLK        out   HDMI clock divided by two, 12.5 to 82.5 MHz
TMDS_D[59:0]    out   two characters per channel per TMDS_CLK cycle
RX_LOCK         out   high while the receiver is locked and characters are valid
LINK_CLK        out   121.5 MHz link clock, from phy_refclk
LANE_D[79:0]    in    two 10-bit symbols per lane per LINK_CLK cycle
LANE_EIDLE[3:0] in    one bit per lane, high holds the lane in electrical idle
TX_LOCK         out   high while the transmit PLL is locked
=============== ===== ===========================================================

The HDMI clock here is the character rate, 25 to 165 MHz, so one TMDS_CLK
cycle carries two characters of each channel, that is two pixels.

Character layout. ``TMDS_D[20*c + 9 : 20*c]`` is the earlier character of
channel c and ``TMDS_D[20*c + 19 : 20*c + 10]`` the later one. Channel 0
carries blue with HSYNC and VSYNC, channel 1 green, channel 2 red. Bit 0 of
a character is the first bit on the wire (q_out[0] of the DVI encoder).

Symbol layout. ``LANE_D[20*l + 9 : 20*l]`` is the earlier symbol of lane l
and ``LANE_D[20*l + 19 : 20*l + 10]`` the later one. Bit 0 is bit 'a' of the
8b/10b code, the first bit on the wire, and bits 0 to 9 are 'abcdeifghj'.

PHY timing at its pins:

================================================ =========================
Figure                                           Value
================================================ =========================
TMDS_D and RX_LOCK valid after TMDS_CLK rises    at most 4.2 ns
TMDS_D and RX_LOCK held after TMDS_CLK rises     at least 0 ns
LANE_D and LANE_EIDLE setup to LINK_CLK rising   2.9 ns
LANE_D and LANE_EIDLE hold after LINK_CLK rising 0 ns
================================================ =========================

RX_LOCK and TX_LOCK may change at any time and are treated as asynchronous.

Video input
-----------

The front end accepts DVI-mode TMDS: video data periods and control periods.
HDMI data islands and guard bands are not decoded. A character is a control
character if it is one of 0x354, 0x0AB, 0x154 and 0x2AB (C1C0 = 00, 01, 10,
11 in that order), and a data character otherwise. Data characters are
decoded as in DVI 1.0. On channel 0, C0 is HSYNC and C1 is VSYNC.

The three channels may be skewed against each other by up to two characters.
The front end aligns them at every change from control to data, so that the
first data character of each channel starts the line. The skew must stay
fixed during a line.

An active line is the run of data characters between two control periods.
Its length must be a multiple of 8 pixels, from 16 to 1920. The first
active line after a vertical sync starts a frame. A vertical sync is any
control period in which VSYNC differs from its level during the last active
line, so either polarity works. That level is taken from a horizontal
blanking. Of two control periods in a row, the shorter one is a horizontal
blanking when VSYNC has one level all through it, since the vertical
blanking is at least three lines long. A control period in which VSYNC shows
both levels is a vertical sync even while no level is known. After rst_n or
RX_LOCK low no level is known. A release in a control period leaves that
period unused, and the first line after it starts no frame. A release inside
an active line leaves the rest of that line, which starts no frame, and the
control period after it is used.

The input must keep these bounds:

=========================== ============================================
Item                        Bound
=========================== ============================================
TMDS_CLK                    12.5 to 82.5 MHz
horizontal blanking         at least 16 characters
vertical blanking           LAG + 2 to 240 lines
lines per input frame       V_TOTAL
input line period           within 0.1% of LINE_CYCLES link cycles
active width                H_ACTIVE, a multiple of 8, at most 1920
active lines                V_ACTIVE, at most 2045 - LAG
=========================== ============================================

A line that is shorter than H_ACTIVE is sent with black after its last
pixel, and pixels past H_ACTIVE are dropped.

Link output
-----------

The link runs at one symbol rate, 2.43 Gbit/s per lane (121.5 MHz times two
symbols). Lanes 0 to 3 are used with four lanes and lanes 0 and 1 with two.
Lanes that are not used stay in electrical idle, with their LANE_D bits 0.

Pixel mapping. Pixels are numbered from 0 in each line. With four lanes,
pixel p goes to lane p mod 4, and with two lanes to lane p mod 2. Each pixel
is three symbols on its lane, red, green and blue in that order.

Symbols. Data symbols are scrambled and 8b/10b-encoded. Control symbols are
the K codes below and are not scrambled.

====== ======== ===== ===================================
Name   Code     Byte  Use
====== ======== ===== ===================================
BS     K28.5    0xBC  blanking start
SR     K28.0    0x1C  scrambler reset, in place of every 512th BS
BE     K27.7    0xFB  blanking end, active data follows
FS     K30.7    0xFE  fill start
FE     K23.7    0xF7  fill end
SS     K28.2    0x5C  secondary data start (MSA)
SE     K29.7    0xFD  secondary data end
====== ======== ===== ===================================

8b/10b. Each lane has its own running disparity, carried from the earlier
to the later symbol of a cycle and from cycle to cycle. It is negative at
the first symbol after electrical idle. The encoding is the usual one of
Widmer and Franaszek, with K28.x, K23.7, K27.7, K29.7 and K30.7.

Every byte that is not a K code is scrambled: pixel data, fill, VB-ID, Mvid,
Maud, the MSA bytes and dummies. When a line's data ends exactly at the end
of a transfer unit's data, no FS and FE follow and BS comes straight after.

Scrambler. One 16-bit LFSR serves all lanes, since they carry control
symbols at the same times. It is set to 0xFFFF by every SR symbol, and the
first symbol after SR uses that value. Every other symbol, data or control,
advances it by eight steps. A data byte D is sent as D xor K, where K is
taken from the LFSR as follows::

    for i in 0..7:
        K[i] = lfsr[15]
        lfsr = ((lfsr << 1) & 0xFFFF) ^ (0x0039 if K[i] else 0)

Bits 0 to 7 of D are the 8b/10b input bits A to H. The scrambler runs in
normal operation only, never during training.

Line structure. In normal operation the lanes carry one panel line from
each of the panel timing generator's line starts to the next. Most lines
last LINE_CYCLES link cycles, and the section on panel timing gives the
length of every line. Every used lane carries the same control symbols at the same symbol
times. LINE_CYCLES must be at least 16, so that the longest blanking
sequence fits in a line and the lanes start each line before the next.

- An active line (panel line number below V_ACTIVE) starts with BE at the
  earlier symbol of its first cycle. Transfer units of 64 symbols follow.
  Each has TU_VALID data symbols, then FS, then 62 - TU_VALID fill bytes of
  0x00, then FE. When TU_VALID is 62 the FS and FE stand side by side. The
  unit in which the line's data ends holds the remaining data symbols and is
  followed straight away by the blanking sequence.
- A blanking line (panel line number V_ACTIVE or above) starts with the
  blanking sequence at the earlier symbol of its first cycle.
- The blanking sequence is BS (or SR), VB-ID, Mvid7:0 (MVID[7:0]) and
  Maud7:0 (0x00). In the blanking line that follows the last active line it
  is followed by the MSA: SS, SS, the 16 bytes of the table below, and SE.
  Dummy bytes of 0x00 fill the rest of the line.

An active line carries 3 x H_ACTIVE / lanes data symbols on each lane.
Software must choose TU_VALID so that::

    32 x ceil(3 x H_ACTIVE / (lanes x TU_VALID)) + 12 <= LINE_CYCLES - ceil(LINE_CYCLES / 200) - 4

The left side is the line's data and blanking sequence in link cycles. The
margin on the right covers active lines that follow an input up to 0.1%
faster than LINE_CYCLES, and it keeps the last read of a line clear of the
input line that overwrites it (see Panel timing and lag). At 1080p60 with
LINE_CYCLES = 1800 the rule allows TU_VALID 27 to 62 on four lanes and 53
to 62 on two.

VB-ID bits: bit 0 is 1 when the BS starts or continues vertical blanking,
that is when the next panel line is a blanking line. Bit 3 (NoVideoStream)
is 1 in the idle pattern. Bit 4 (AudioMute) is always 1. Bit 6 is 1 only in
the self-refresh entry line. The other bits are 0.

MSA bytes, the same on every used lane:

==== ================ ==== ================
Byte Content          Byte Content
==== ================ ==== ================
0    0x00             8    H_ACTIVE[7:0]
1    MVID[15:8]       9    V_ACTIVE[15:8]
2    MVID[7:0]        10   V_ACTIVE[7:0]
3    H_TOTAL[15:8]    11   0x00
4    H_TOTAL[7:0]     12   NVID[15:8]
5    V_TOTAL[15:8]    13   NVID[7:0]
6    V_TOTAL[7:0]     14   0x20 (MISC0: RGB, 8 bits)
7    H_ACTIVE[15:8]   15   0x00 (MISC1)
==== ================ ==== ================

Every 512th blanking sequence, counted from the first one after training,
starts with SR in place of BS. The first one after training is an SR.

Idle pattern. The same as blanking lines, with VB-ID 0x19 in every line, the
last one before the first frame included, no MSA and no active lines.

Video, black and idle frames. A video frame carries the input's pixels. A
black frame has the same structure with every pixel 0x000000. The idle
pattern carries no stream.

Training. TPS1 is D10.2 on every used lane in every symbol. TPS2 is the
ten-symbol sequence K28.5, D11.6, K28.5, D11.6 and six D10.2, repeated,
starting at the earlier symbol of its first cycle. Neither is scrambled.
TPS1 lasts 16 x TPS1_CYCLES link cycles. TPS2 lasts at least
16 x TPS2_CYCLES link cycles and ends at a panel line start, where the idle
pattern begins.

Panel timing and lag
--------------------

The panel timing generator runs in every state and follows the input, so
that panel line n is sent LAG line periods after input line n arrived. The
line buffer holds LINES = 4 lines, so LAG must be 1, 2 or 3. The input and
link clocks are asynchronous, so a real source always runs a little faster
or slower than LINE_CYCLES, and the generator follows it line by line
rather than once a frame.

Locked operation. While the generator is locked, every input line n below
V_ACTIVE sets an anchor, and panel line n starts exactly on it::

    start of panel line n = arrival of input line n + LAG x LINE_CYCLES + D

The arrival is the rising TMDS_CLK edge at which the first data character of
the line is on TMDS_D of all three channels (of the latest one, when they
are skewed), and the start is the rising LINK_CLK edge at which the
line's first symbol (BE) is on LANE_D. D is the bridge's latency, between 20
and 90 link cycles, since part of it is counted in TMDS cycles. D is one
TMDS_CLK cycle less for a line whose first data characters on the three
channels arrive in two TMDS_CLK cycles than for one where they arrive in one.
Within one locked frame D varies by at most 2 link cycles among lines of one
kind, one for the pixel FIFO's crossing and one for the phase of the two
clocks. Where the earliest and the latest channel are one character apart
and a line has an odd number of characters, the lines alternate between the
two kinds. The anchors fix the start of every active line, so each active
line lasts from its input line's arrival to the next one's, give or take the
change of D, and the lag does not drift over a frame.
The remaining lines are counted:

============================ ================================================
Panel line                   Length in link cycles
============================ ================================================
0 to V_ACTIVE - 2            from its anchor to the next line's anchor
V_ACTIVE - 1 to V_TOTAL - 2  exactly LINE_CYCLES
V_TOTAL - 1                  to the anchor of line 0 of the next input frame
============================ ================================================

Every locked frame has V_TOTAL lines, numbered 0 to V_TOTAL - 1 in order, so
no line is sent twice or left out, and every VB-ID tells the truth about the
line after it. Line V_TOTAL - 1 takes up the drift of the vertical blanking,
in which the input has no line starts. For a mean input line period P it
lasts about::

    LINE_CYCLES + (V_TOTAL - V_ACTIVE + 1) x (P - LINE_CYCLES)

link cycles. Its exact end is the anchor, from the arrival of the next
frame's first line. For example, at 1080p60 with CEA timing
(LINE_CYCLES = 1800, V_TOTAL = 1125, V_ACTIVE = 1080) and an input 0.1% slow
(P = 1801.8) and a fixed skew, the active lines last 1801 or 1802 cycles
(1800 to 1803 with the crossing's jitter), lines 1079 to 1123 last 1800, and
line 1124 lasts
about 1883. With the input 0.1% fast, line 1124 lasts about 1717.

Lock. Let W = floor(LINE_CYCLES / 4) + 8 link cycles. The generator counts
its lines as above and compares each anchor with the end of the line before
it. An anchor that comes between LINE_CYCLES - W and LINE_CYCLES + W cycles
after that line started ends the line. An anchor that comes earlier unlocks
the generator, and the line runs to LINE_CYCLES. A line that reaches
LINE_CYCLES + W cycles while its anchor is still to come (the source
stopped or broke its bounds) ends there and unlocks the generator. An
unlocked generator sets no anchors and counts every line at LINE_CYCLES.
Within the input bounds and with a fixed skew a locked generator stays
locked: at the 0.1% bound line V_TOTAL - 1 differs from LINE_CYCLES by at
most 241 x 0.001 x LINE_CYCLES + 2 cycles, and by half a TMDS_CLK cycle
(under 5 link cycles) more when line V_ACTIVE - 1 and the next frame's line 0
start on different characters, which is less than W. A change of skew
between those two lines can add up to one TMDS_CLK cycle.

Acquisition. The generator checks each input frame start against its count.
Let e be the start of panel line 0 as the counted lines would place it,
minus the anchor that the frame start sets for it. The frame start is in
step when e lies from -W to W - 1 cycles, so that line V_TOTAL - 1 ends on
the anchor with a length within W of LINE_CYCLES. An input frame start that
finds the generator unlocked, or locked and not in step, moves it. A move is made only in a blanking line
whose blanking sequence announced another blanking line (panel lines
V_ACTIVE to V_TOTAL - 2), so that no active line is cut or repeated and no
VB-ID is false:

- If the panel is in such a line, that line is cut short and line
  V_TOTAL - LAG starts LAG x LINE_CYCLES before the anchor of line 0. When
  that would leave the cut line under 17 cycles, it ends after 17 cycles
  instead and line V_TOTAL - LAG starts up to 16 cycles later, so that the
  cut line keeps its blanking sequence and MSA. The generator is locked, and
  line V_TOTAL - 1 ends on the anchor of line 0, so the next input frame
  start is in step.
- Otherwise the panel frame runs on unchanged to line V_TOTAL - LAG - 1,
  and that line is repeated until the next input frame start comes and
  moves the generator as above. After V_TOTAL - 1 repeats without one the
  frame runs on to its end, unlocked, and the next input frame start is
  taken as above.

A move therefore skips or repeats blanking lines, and the panel frame in
which it happens has more or fewer than V_TOTAL lines. A move is made only
when an input frame start finds the generator unlocked or out of step: at
the first input frame after a reset, after a BIST run or a loss of the
source that unlocked it or moved the input's phase, after a change of
LINE_CYCLES, V_TOTAL or LAG, and when the input breaks its bounds or
changes its skew between line V_ACTIVE - 1 and the next frame's line 0.
While the input keeps its bounds and its skew and the settings stay, no move
is made. When the move has to wait for a second input frame start it can
take up to two frames. The generator keeps counting through self-refresh,
so an exit with the source present needs no move. Every anchor of an input frame uses the
LAG that was in force at that frame's start, so a new LAG takes effect
through a move at the next input frame start. While
CTRL.enable is clear the lanes are idle, and every input frame start moves
the generator at once to cycle 0 of line V_TOTAL - LAG and locks it.

Line buffer. A panel line's words are read as the transfer units need
them, at most nine words ahead of the symbols being sent (the lane
datapath's eight-word FIFO and its gearbox) and never before the line's
first cycle. A word is sent correctly when it is in the RAM when
it is read and input line n + 4, which reuses its slot, has not started.
Every slot is emptied when the panel enters line V_ACTIVE, so a panel frame
reads only input lines that started after the active lines of the panel
frame before. In locked operation these are the lines of its own input
frame.
Counted in link cycles from the start of input line n at the line buffer:

- Word w is in the RAM at most a_w + 12 cycles after that start, where a_w
  is the arrival of the last pixel pair that it holds (at most the input's
  active time H_ACTIVE / 2 TMDS cycles).
- It is read r_w cycles after the panel line's start, which is
  LAG x LINE_CYCLES + 1 cycles after that input line start.
- Input line n + 4 starts 4 x P cycles after input line n, within 2.

So the conditions are, for every word w of a line and r_last the read of
its last word::

    read after write:      a_w + 12 <= LAG x LINE_CYCLES + 1 + r_w
    read before reuse:     LAG x LINE_CYCLES + 1 + r_last < 4 x P - 2

Neither depends on V_ACTIVE, since the anchors keep the lag of every active
line the same. The first holds for every LAG, because a_w is less than the
input line period minus its horizontal blanking. The second binds only at
LAG 3, where it needs r_last < LINE_CYCLES - 4 x abs(P - LINE_CYCLES) - 3. The
last word is read before the line's data ends, so the TU_VALID rule's margin
of ceil(LINE_CYCLES / 200) + 4 cycles keeps it for every LINE_CYCLES at the
0.1% bound. At 1080p60 the margins, in link cycles, are:

=========== ===== ====== ========== ================ =================
Timing      Lanes TU     Data ends  Read after write Read before reuse
                  VALID  at cycle   LAG 1, worst     LAG 3, worst
=========== ===== ====== ========== ================ =================
CEA, 1800   4     27     1701       1786             89
CEA, 1800   4     62     744        935              1046
CEA, 1800   2     53     1738       1786             52
RB, 1825    4     26     1766       1811             49
RB, 1825    4     62     744        846              1071
RB, 1825    2     52     1770       1811             44
=========== ===== ====== ========== ================ =================

The worst case of each column is the input 0.1% slow for the first
condition and 0.1% fast for the second. The read-after-write margin is the
smaller of the first word's (read in the line's first cycle, written after
two pixel pairs) and the last word's (read no earlier than 24 cycles before
the data ends). The read-before-reuse margin takes r_last at the data end. LAG 2 has at least 1,850 cycles of margin in
both. RB is CVT reduced blanking, H_TOTAL 2080, V_TOTAL 1111, at 138.5 MHz.

A panel line whose input line has not been written whole when it is read is
sent black from the first missing word, and so is the rest of that panel
frame. Black frames then follow until an input frame has arrived whole from
its start, and the next panel frame start after that sends video again.

Panel requirements
------------------

The panel must support eDP panel self-refresh, two or four lanes at
2.43 Gbit/s, and training with fixed TPS1 and TPS2 times, all set over AUX
by the system before the bridge is enabled. The AUX channel is not part of
this chip. In self-refresh the panel scans from its own memory on its own
timing. After the exit training it must keep refreshing from its memory
until it has received a frame start (the BE of line 0 after a blanking line
with VB-ID bit 0 set), and only then show the received frames. The bridge
does not know the panel's phase, and this rule is what keeps the resume
free of tearing.

Self-refresh
------------

The controller is in one of these states (STATUS.state):

===== =========== ===========================================================
Code  State       Lanes
===== =========== ===========================================================
0     OFF         electrical idle, lane clock stopped
1     TPS1        training pattern 1
2     TPS2        training pattern 2
3     WAIT        idle pattern until the panel's next frame start
4     ACTIVE      video or black frames
5     ENTRY       the entry line, then electrical idle
6     SELF        electrical idle, lane clock stopped (self-refresh)
7     HOLD        electrical idle while TX_LOCK is low
===== =========== ===========================================================

Normal operation. Setting CTRL.enable with a panel attached (edp_hpd high)
starts TPS1, TPS2 and WAIT, and ACTIVE follows at the next panel frame
start. In ACTIVE every panel frame is a video frame or a black frame, as
the panel timing section says.

Line CRC. Each input line's CRC is the CRC-16 with polynomial 0x1021,
initial value 0xFFFF, no reflection and no final inversion, over the red,
green and blue bytes of every pixel of the input line, those past H_ACTIVE
included, in pixel order, most significant bit first. A line is changed when
its CRC differs from that of the same line of the last input frame received,
however long ago, or when that frame did not have the line whole, and every
line of the first frame after rst_n, a BIST run or a source loss is changed. CHANGED_LINE
and IRQ.changed_line report each changed line in every state. Two different
lines with one CRC are taken as equal, so a change is missed with a chance
of about 1 in 65,536.

Counting. A panel frame counts as identical when it was sent whole as a
video frame in ACTIVE, and line CRC found every one of its input lines equal
to the same line of the input frame before. Each identical frame adds one
to the count, and any other panel frame clears it. The count is also cleared
by every exit, training, reset and source loss.

Entry. When the count reaches or passes SR_FRAMES with CTRL.sr_enable set
and sr_inhibit low, the next blanking line after the last active line is the
entry line. It is that frame's first blanking line, MSA included, with VB-ID
bit 6 set. The lanes go to electrical idle at its end, the lane clock stops,
and the state is SELF.

Exit. In SELF, any of these starts the exit: a changed input line, source
loss, CTRL.sr_enable cleared, or sr_inhibit high. The lane clock starts,
then TPS1, TPS2 and WAIT follow, and video resumes at the next panel frame
start. After a source loss the frames sent are black, as above.

Source loss. The source is lost when hdmi_5v is low, when RX_LOCK is low, or
when no input frame start has come for two whole panel frames. At a source
loss link_ready and STATUS.video clear at once, and every panel line whose BE
reaches the lanes more than 20 link cycles after the loss is black until
video resumes. After a loss no input line is stored, checked or counted
until the next input frame start.

Two-lane rate limit. Two lanes carry at most 162 Mpixel/s. With
CTRL.lanes4 clear, when TMDS_RATE is above RATE_LIMIT, every frame is sent
black, STATUS.refused is set and IRQ.refused is raised.

Changes of CTRL.enable to 0, or edp_hpd going low, go to OFF from any state.
Loss of TX_LOCK goes to HOLD from TPS1, TPS2, WAIT, ACTIVE and ENTRY, and
its return trains again. In SELF and OFF it only sets the status and the
interrupt.

Registers
---------

Registers are 16 bits wide at 7-bit addresses. Unlisted addresses read 0
and ignore writes. Bits not listed read 0.

==== ============ ==== ======== ==============================================
Addr Name         Acc  Reset    Content
==== ============ ==== ======== ==============================================
0x00 CHIP_ID      RO   0xED9B   identifies the bridge
0x01 CTRL         RW   0x0002   [0] enable, [1] lanes4, [2] sr_enable,
                                [3] panel_vdd_en, [4] panel_bl_en,
                                [5] hdmi_hpd
0x02 STATUS       RO            [2:0] state, [3] rx_lock, [4] tx_lock,
                                [5] source present (hdmi_5v), [6] panel
                                present (edp_hpd), [7] refused, [8] source
                                lost, [9] video (current panel frame is video)
0x03 IRQ          W1C  0x0000   [0] tx_lock_lost, [1] source_lost,
                                [2] sr_entered, [3] sr_exited, [4] refused,
                                [5] changed_line
0x04 IRQ_ENABLE   RW   0x0000   one enable per IRQ bit
0x05 SR_FRAMES    RW   0x0004   [7:0] identical frames before entry, 1 to 255
0x06 TPS1_CYCLES  RW   0x0100   TPS1 length in units of 16 link cycles
0x07 TPS2_CYCLES  RW   0x0100   TPS2 minimum length in units of 16 cycles
0x08 H_ACTIVE     RW   0x0780   [10:0] pixels per line (1920)
0x09 V_ACTIVE     RW   0x0438   [10:0] active lines (1080)
0x0A LINE_CYCLES  RW   0x0708   link cycles per panel line (1800)
0x0B V_TOTAL      RW   0x0465   [10:0] lines per panel frame (1125)
0x0C LAG          RW   0x0002   [1:0] panel lag in lines, 1 to 3
0x0D TU_VALID     RW   0x001E   [5:0] data symbols per transfer unit, 1 to 62
0x0E H_TOTAL      RW   0x0898   for the MSA only (2200)
0x0F MVID         RW   0x0000   for Mvid7:0 and the MSA
0x10 NVID         RW   0x8000   for the MSA
0x11 RATE_LIMIT   RW   0x02AB   largest TMDS_RATE allowed on two lanes (683)
0x12 TMDS_RATE    RO            TMDS_CLK cycles in the last whole window of
                                1024 link cycles
0x13 FRAME_COUNT  RO            panel frames started, modulo 65536
0x14 CHANGED_LINE RO            number of the last changed input line
0x15 SR_COUNT     RO            [7:0] identical frames counted, stops at 255
==== ============ ==== ======== ==============================================

IRQ bits are set by the events named. IRQ.refused and IRQ.source_lost are
raised when their STATUS bit rises, not again while it stays set.
IRQ.sr_exited is raised whenever SELF is left, for OFF too. Writing 1 to a
bit clears it, and a set and a clear in the same cycle leave it set. irq_n
is low while any IRQ bit is set whose IRQ_ENABLE bit is set. panel_vdd_en,
panel_bl_en and hdmi_hpd follow their CTRL bits. sr_active is high in ENTRY
and SELF. link_ready is high in ACTIVE while the current panel frame is a
video frame.

A register write lands at the end of the SPI transfer. The panel timing
settings (LINE_CYCLES, V_TOTAL, V_ACTIVE, LAG) are taken at each panel frame
start. The line settings (H_ACTIVE, TU_VALID, lanes4) are taken by the line
buffer at each input line start and by the lane datapath at each panel line
start. All of them are also taken in every cycle while CTRL.enable is clear.
Write them only with CTRL.enable clear, or accept one frame that mixes old
and new. When the CTRL write that sets enable also changes lanes4, the first
ACTIVE frame may be black.

SPI
---

The port is an SPI slave in mode 0 (CPOL 0, CPHA 0) with SCLK up to 10 MHz,
sampled by the link clock. Each transfer is 24 bits, most significant bit
first, inside one spi_cs_n low period. The first byte is the command, bit 7
high for a read and bits 6 to 0 the address. The next 16 bits are the write
data, or on a read the register's value, which spi_miso drives from the
falling SCLK edge after the command byte. The value is taken when the
command's last bit has been sampled. spi_miso is low outside a read's data
phase. Bits past the 24th are ignored, and a transfer that ends early
writes nothing. After rst_n the port stays closed until it has seen
spi_cs_n high.

Timing at the pins: SCLK high and low at least 50 ns, spi_cs_n low at least
100 ns before the first rising SCLK edge, rising at least 50 ns after the
last falling SCLK edge and high at least 100 ns between transfers, MOSI set
up 20 ns before and held 20 ns after each rising edge.
spi_miso is valid at most 45 ns after the falling edge, so a master can
sample it at the next rising edge. A write lands within 5 link cycles after
spi_cs_n rises at the end of a transfer of 24 bits or more.

JTAG
----

The TAP follows the IEEE 1149.1 state machine, with a 4-bit instruction
register that captures 0b0001. TDO changes on the falling TCK edge and is
driven only in Shift-IR and Shift-DR; elsewhere it is low. There is no
boundary scan register, so EXTEST and SAMPLE are not offered.

=========== ====== ===== ======================================================
Instruction Code   DR    Content
=========== ====== ===== ======================================================
IDCODE      0b0001 32    0x1ED9B001, selected by Test-Logic-Reset
BIST        0b0100 8     capture: [0] done, [1] pass (all macros), [7:2] 0;
                         update: [0] start
BIST_RESULT 0b0101 72    capture: [6:0] fail per macro, [69:7] seven 9-bit
                         first failing addresses, macro 0 lowest, [71:70] 0
SCAN_MODE   0b1000 1     the test mode bit (1 = test mode)
BYPASS      0b1111 1     and every other code
=========== ====== ===== ======================================================

Data registers shift from TDI into their top bit and out of bit 0 to TDO.
Macro numbers: 0 to 5 are the line buffer macros and 6 the CRC macro. A
macro that passed reads 0 as its first failing address. Each March C-
element runs upward or downward as the algorithm defines, and the first
failing address is the first one read wrong in that order.

BIST. Writing 1 to BIST[0] in Update-DR starts a March C- test on all seven
macros at once at the link clock. During it the line buffer and the CRC
unit make no requests, and the panel receives black frames. BIST[0] done is
set when all macros have finished, about 5,200 link cycles later, and stays
set until the next start or rst_n. rst_n also ends a run in progress with
done clear, and no run follows the release until the next Update-DR with
BIST[0] set, even when TCK has stopped since the start. Video resumes with
the next whole input frame.

Test mode. SCAN_MODE = 1 switches every core clock to TCK, drives every
asynchronous reset from rst_n, opens every clock gate, and turns the twelve
scan ports to their scan roles, so SPI reads are not available in test
mode. The TAP and SCAN_MODE are reset only by
trst_n and Test-Logic-Reset, never by rst_n.

Resets
------

Each reset is asserted asynchronously and released in step with the clock
of the logic it resets. While a reset is asserted, and for the release time
after it, the port behind it accepts no transfer.

=========== =========== =================================== =================
Reset       Min length  Resets                              Port closed
=========== =========== =================================== =================
rst_n       1 us        TMDS and link logic except the      SPI, video input
                        BIST start synchronizer, registers,
                        SPI, pad outputs, pixel FIFO
RX_LOCK low 1 us        TMDS front end, pixel FIFO          video input
TX_LOCK low 100 ns      lane datapath only (goes to HOLD)   lanes
trst_n      100 ns      TAP, SCAN_MODE                      JTAG
=========== =========== =================================== =================

The release time is 4 cycles of the clock concerned. A reset shorter than
its minimum may be missed by a slow clock.

rst_n alone. Registers return to their reset values, the state goes to OFF,
the line buffer and FIFO empty, and outputs return to their reset levels:
irq_n high, spi_miso low, hdmi_hpd, panel_vdd_en, panel_bl_en, sr_active
and link_ready low. The TAP and SCAN_MODE keep their state.

RX_LOCK low alone. The front end and both FIFO pointers are cleared. The
FIFO writer then drops pixels until the next input frame start. Frame
starts then follow Video input.
The release of rst_n behaves the same. The link side sees a source loss, and
registers, state and SPI are untouched.

TX_LOCK low alone. The lane datapath is held in reset, in step with the
link clock, while its clock runs. Registers, the panel timing generator,
the line buffer, SPI and the pad outputs are untouched. STATUS.tx_lock
clears and IRQ.tx_lock_lost is raised.

trst_n alone. The TAP goes to Test-Logic-Reset with IDCODE selected and
SCAN_MODE cleared. A BIST run in progress finishes.

Requests that meet
------------------

- SPI write and hardware event on one IRQ bit in one cycle: the bit stays
  set.
- SPI write to a frame-start setting and the panel frame start in one
  cycle: the old value is used for that frame.
- Read and write to one line buffer macro in one cycle: the read goes first
  and the write waits in a four-entry queue. The queue never overflows at
  the input's highest rate.
- SPI transfer and rst_n: the transfer is ignored, its bits after the
  release included, and spi_miso stays low.
- BIST start while a BIST run is in progress: ignored.
- BIST start whose edge reaches the link clock domain while rst_n is
  asserted: ignored.
- SCAN_MODE written while BIST runs: the BIST result is undefined.
- Exit event and entry decision in one cycle: the exit wins, and the entry
  line is not sent.
