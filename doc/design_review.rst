Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it, and each fault is given with the case that shows it. A second
reading of the plan added cases R1 to R4, and reading the layouts and the
repository during closure added R5 to R12. The table keeps each finding, its fix, and the test or run that must show
the fix holds. The last section says which of those have been run.

======= ================================================ ======== ===================================== ==============================
Finding Failing case                                     Severity Fix, or reason for none               Covered by
======= ================================================ ======== ===================================== ==============================
1       TDO launches on TCK's falling edge (20 ns) and   high     TDO is built to IEEE 1149.1 and       setup slack of tdo in every
        is sampled on the rising edge. With 16 ns                 timed against the rising edge. The    mode at the slow corner
        output delay and 1.2 ns uncertainty it must               miss is listed with its figure.
        reach the pad by 22.8 ns, and the 30 mA pad
        alone takes 4.1 ns into 10 pF.
2       No AUX channel: link rate, lane count and the    high     AUX is outside the chip. The system   bench run selfrefresh (TPS1, TPS2, idle
        panel's self-refresh enable are set over AUX.             sets up the panel first, and the      and video sequence and times)
                                                                  chip trains with fixed TPS1 and TPS2
                                                                  times.
3       rst_n cleared the scan-mode register, so a       medium   The TAP and its scan-mode register    bench run registers (scan mode
        capture pattern that pulses rst_n drops test              are reset only by trst_n and          read back after rst_n), scan
        mode in mid-pattern.                                      Test-Logic-Reset.                     shift simulation
4       BIST handover: the macro forbids any access in   medium   Each collar drives A_BIST_EN from a   assertion in sram_512x64 on
        the cycle before and after A_BIST_EN changes,             link-clock flop, with both enables    every macro, bench run bist
        and A_BIST_EN came from a TCK flop.                       low and an idle cycle around the      started in mid-video
                                                                  change. Line buffer and CRC make no
                                                                  requests during BIST.
5       A lag of three lines with three buffered lines   low      The lag is one to LINES-1 lines.      bench run selfrefresh (lag at resume)
        puts writer and reader in the same slot.
6       TX_LOCK reset the whole link domain, so a PLL    high     TX_LOCK low resets only the lane      bench run resets (TX_LOCK in
        unlock cleared the registers and toggled the              datapath and forces a retrain, with   mid-frame)
        panel power.                                              a status bit and an interrupt.
7       A TMDS reset with the write pointer at 13 moves  high     Either reset clears both pointers     bench run resets (RX_LOCK in
        three Gray bits at once, and with the source              through synchronizers and the writer  mid-line, source stopped)
        gone the reader overtakes the writer.                     drops pixels to the next frame
                                                                  start. On underflow the frame is
                                                                  black, then black frames until a
                                                                  whole input frame arrives.
8       Self-refresh counted input frames, so a late     medium   Only frames sent whole with the link  bench run selfrefresh (late-line change
        change with a slow retrain is never sent and              up count, and the count clears on     with a slow retrain)
        the old picture stays.                                    every exit, training, reset and
                                                                  source loss.
9       Rotated macros can't be strapped: turned R90,    medium   All macros are R0 or MX.              floorplan check in CI, grid and
        their Metal4 supply pins lie parallel to the                                                    macros items of sign-off
        Metal5 straps.
10      March C- on seven macros draws about 63 mW in    medium   Macro straps are sized for BIST, and  an IR run on the BIST workload,
        the macros, 7.5 times the workload's current              the BIST-mode drop is reported as an  reported as an estimate
        in each macro's straps.                                   estimate.
11      In shift the scan port registers sit behind the  low      Balance the TCK tree with the muxed   clocks item of sign-off in
        muxed link tree (about 3.3 ns) and the TAP's              trees in test modes, or list the      shift
        behind its own (about 1.1 ns), 2 ns apart                 TAP's port registers as an offset.
        against a 0.8 to 1.2 ns window.
12      Two lanes at 82.5 MHz: 165 Mpixel/s is above     low      The input is refused on two lanes     bench run tmds (two lanes at
        the 162 Mpixel/s that two lanes carry.                    above the limit, with a status bit    82.5 MHz)
                                                                  and an interrupt.
R1      After a long self-refresh the panel has drifted  high     The panel must keep refreshing from   bench run selfrefresh (free-running
        (100 ppm gives 1 ms in 10 s), and the bridge              its memory after the exit until it    panel at arbitrary phase and
        resumes at its own frame start while the panel            receives a frame start, stated as a   drift, tear check)
        is in mid-scan, so the picture tears.                     panel requirement of the interface.
R2      TX_LOCK reset lane_tx asynchronously while the   high     TX_LOCK is synchronized and resets    bench run resets (TX_LOCK in
        line buffer it drives keeps running, so a read            lane_tx synchronously with its clock  mid-frame); crossings item of
        request can drop inside the buffer's setup                gate open.                            sign-off
        window and corrupt its queue.
R3      Scan enable is constant in shift and in          medium   Scan enable is left free in shift,    setup and hold at every scan
        capture, so its switching is never timed and a            timed 0 to 18 ns against TCK.         flop in shift
        near flop can load functional data at the last
        shift edge.
R4      Source loss during self-refresh had two          medium   Source loss in self-refresh starts    bench run sourceloss
        readings: a frozen picture or black.                      the exit, and black frames follow
                                                                  until a whole input frame arrives.
R5      The README quoted figures from three builds, so  low      Every figure of the README and the    README, runs/runs.rst
        no set of figures belonged to one layout.                 run table comes from one run, named
                                                                  with its commit.
R6      The floorplan document described the 2670 um     low      Brought to the 2716 um build.         floorplan report of the build
        die while the build was 2716 um.
R7      Stitching was measured as added HPWL against a   low      The chain check measures routed wire  make check-scan on the routed
        target that is a share of signal wirelength.              on a routed database.                 database
R8      The slow PHY view gave TMDS_D and RX_LOCK 4.2 ns medium   Each has a held arc of 0 ns beside    make check-views; sign-off's
        as their only arc, so hold at slow read a 4.2 ns          its valid arc, in a cell mode of      hold on the TMDS inputs at
        early arrival the interface does not promise.             its own.                              slow
R9      CI took about 30 minutes against its 20-minute   low      Independent steps run side by side on CI's own run time
        aim.                                                      eight threads, no check dropped.
R10     The flow's estimates read Metal5 at 0.086 fF/um  medium   Layer capacitance fitted to the       run fourth_route: setup and
        against 0.190 extracted, so nets round the SRAMs          extraction and scaled by corner       electrical items after routing
        read short until routed and missed setup, slew            (flow/layer_rc.tcl).
        and capacitance.
R11     A chain handed over to the TMDS tree from        medium   Stitching never hands over from a     crossings item of sign-off
        u_tx_lock_sync.stage[0], so the synchronizer's            synchronizer's first stage.
        first stage fed a lockup latch too.
R12     The kit's metal fill keeps 1.5 um between        medium   Our own Metal1 to Metal5 fill at the  drc item of sign-off (density)
        squares, so core windows of 800 um stayed under           filler rules' 0.42 um spacing.
        25% of Metal2 to Metal5.
======= ================================================ ======== ===================================== ==============================

Panel timing ECO
----------------

After release 1.1 two functional ECOs were planned, and each plan was read
by one reviewer with no part in it. The TDO release outside Shift-IR and
Shift-DR was not taken up: no kit pad that can release its output is
characterized to the board's 10 pF (sg13g2_IOPadTriOut30mA's tables end at
10 pF and its pad pin adds 0.345 pF), the pad cannot be swapped in place
(six pins against seven), and the reset simulation and the planned test
would have needed changes. TDO stays driven low, as the integration notes
say. The panel timing ECO was taken up with these findings:

======= ================================================ ======== ===================================== ==============================
Finding Failing case                                     Severity Fix, or reason for none               Covered by
======= ================================================ ======== ===================================== ==============================
P1      Four lines do not absorb a correction made once  high     The generator follows the input line  bench run tall (1,125
        a frame. Real 1080p60 frames drift 2,025 cycles           by line from anchors. The interface   lines, LAG 3, smallest
        a frame at 0.1%, so LAG 3 at -0.1% reuses slots           specification derives both buffer     TU_VALID, -0.1%)
        before their last read from about line 150,               conditions per word, and they hold
        LAG 1 at +0.1% sends every frame black, and               for LAG 1 to 3 at 1080p60 with CEA
        LAG 2 with TU_VALID 27 fails near line 1,050.             and reduced blanking at 0.1%.
P2      Renaming the line round the move does not help.  high     The specification forbids sending a   bench checks of every line's
        At +0.09% on 1,125 lines the move comes after             line twice, skipping one and a false  length, every frame's line
        line 1,124's BS announced an active line, and             VB-ID, and the generator only moves   count and every VB-ID, exact
        lines 1,123 and 1,124 go out again.                       in blanking lines whose BS announced
                                                                  another blanking line.
P3      A long frame of 130-cycle lines cannot judge     medium   The long run keeps the 1080p60 read   bench run tall
        1080p60: the old bench's length allowance grew            span, and no check has an allowance
        to 294 cycles and its last read fell at 0.38              that grows with the frame.
        of a line, not 0.84.
P4      Only the touched nets cannot be rerouted: the    medium   The ECO's target on nets_rerouted     frozen item of the ECO's
        router also moves neighbours and clock nets of            states an allowance for them.         sign-off
        leaves that gain a register.
P5      Not every new run fails on the release: -0.1%    low      Only the runs that fail form the bad  runs/eco_panel_timing.rst
        and 100 ppm pass at the bench's frame sizes,              case, and the offsets are set
        and offsets set against 6.734 ns land 54 ppm              against LINE_CYCLES x 8.23 ns.
        high.
V1      A LAG change with CTRL.enable set unlocked the   medium   Every anchor of an input frame takes  bench run content (LAG
        new generator in mid-frame, since anchors                 the LAG of that frame's start, so a   down and up, link enabled)
        queued before the panel frame start had the old           new LAG shows as a frame start out
        lag; at LAG 3 to 1 the rest of the frame went             of step and moves in blanking.
        black.
V2      The latency D of 20 to 60 link cycles does not   low      The range is 20 to 90 link cycles,    bench lag check in every
        hold at low TMDS clocks, since about 7 of its             with at most 2 cycles of change in a  run
        cycles are TMDS cycles (about 87 at 12.5 MHz).            locked frame among lines that start
                                                                  on the same character of a TMDS_CLK
                                                                  cycle.
V3      The list of times at which a move happens did    low      Restated: a move comes only when an   bench runs sourceloss and bist
        not match the design: a BIST run or a source              input frame start finds the
        gap that keeps the input's phase needs none,              generator unlocked or out of step,
        and a return inside the active lines moves at             and it can wait for a second frame
        the second frame start.                                   start.
V4      The margin table's read-after-write column took  low      The first word's margin is taken      interface specification
        only the last word, while the first word binds            too (1,786 and 1,811 cycles).
        when the data ends after the input's active
        time.
V5      The lane datapath reads up to nine words ahead,  low      Stated as nine words.                 interface specification
        not six.
V6      A 16-bit cycle count never reaches LINE_CYCLES   low      The count is 17 bits.                 none at that size; the bench
        + W once LINE_CYCLES is 52,422 or more, so a                                                    keeps LINE_CYCLES under 2,000
        stopped source hangs the line.
V7      The in-step window and the move had no           low      Both are stated against the anchor    bench acquisition checks
        reference at the pins and an asymmetry of one             of line 0, from -W to W - 1.
        cycle.
======= ================================================ ======== ===================================== ==============================

The reviewer's own model of the generator, driven with 1080p60 frames with
CEA and reduced blanking at +-0.09% and +-0.1% and LAG 1 to 3, found every
locked frame whole, in order and with true VB-IDs, and the slot reuse
distance at LAG 3 and -0.1% at 1,791 cycles against data ends of 1,701 to
1,771. Its sweep of 5,766 source-return phases made moves only from lines
V_ACTIVE to V_TOTAL - 2. Those runs were of the generator alone and are not
part of the bench.

What has been run
-----------------

All bench runs pass on the RTL at commit ac40b4c, the RTL freeze, so the
bench rows of findings 2 to 8, 12, R1, R2 and R4 are shown on the RTL. The
same runs pass on the synthesized and on the routed netlist of the release
run (sign-off's gatesim, 22 of 22 items). The assertion of finding 4
sits in every SRAM wrapper and was active in the RTL runs; the netlists carry
no assertions.

On the routed layout of release 1.4's ``make signoff`` (runs/release_1_4.rst),
2716 um:

- Finding 1: TDO misses its output budget in every mode, by 3.505, 1.207 and
  0.100 ns at the slow, typical and fast corners, with the launch flop beside
  its pad on the TCK pad's own net. The 30 mA output pad alone takes about
  4.3 ns into 10 pF at slow against 2.8 ns, and no pad of the kit is faster.
- Finding 3: the scan shift simulation passes on the routed netlist
  (``make scan-sim-routed``), and the bench run registers passes.
- Finding 9: the floorplan check runs in CI and passes at the 2716 um die;
  the grid and macros items of sign-off pass on the routed layout.
- Finding 10: power and IR drop over the bench's first BIST run on all seven
  macros gave 116.3 mW, 56.6 mW of it in the macros, and drops of 0.67%
  (VDD) and 0.60% (VSS) (``make signoff-bist``), an estimate, under the 1.6%
  of the workload. Each core supply is fed at its six bond pads, and the row
  beside each SRAM keeps its rail vias (floorplan description, Power grid).
- Finding 11: port skew passes in every mode and corner with the TAP's
  registers listed as a timing offset in shift and capture.
- R3: setup and hold pass at every scan flop in shift at all three corners
  with scan enable free against TCK.
- R7: stitching is 3.71% of routed signal wire (``make check-scan``).
- R8: the view check passes and hold passes at the slow corner on every
  TMDS input with the held arc.
- R10: setup (+0.204 ns), slew and capacitance pass after routing, the last
  after the repair stage upsized one driver.
- R11: the crossings item passes, 17 of 17.
- R12: the DRC deck on this run's GDS fails only Activ over the die and the
  800 um windows that overlap the PHY's quadrant. Metal1 to Metal5 read 39.3
  to 48.7% over the die.
