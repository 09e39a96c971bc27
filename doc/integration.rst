Integration notes
=================

These notes are for the board and system teams that use the bridge, and for
the test team. The pins, registers and behaviour are in the interface
specification, and the reasons behind them in the design plan.

Board
-----

- Core supply 1.2 V on the six VDD and six VSS pads, one pair on each
  half-side of the die that the PHY does not hold. I/O supply 3.3 V on the
  four IOVDD and four IOVSS pads. The PHY's six pads are its own analog
  supplies and follow the PHY's data sheet. Its digital interface draws on
  the core supply through the chip's own grid.
- phy_refclk is the 121.5 MHz reference of the PHY. The PHY passes it to the
  core as the link clock, so the link runs only while it is present.
- Every output drives up to 10 pF. tdo and the six outputs that double as
  scan outputs use the 30 mA pad, irq_n the 16 mA pad.
- trst_n must be low at power-up, or the TAP may come up in test mode. A
  pull-down on the board is enough.
- sr_inhibit may be tied low when the system never needs to hold
  self-refresh off.

Bring-up sequence
-----------------

1. Hold rst_n and trst_n low for at least 1 us with phy_refclk running, then
   release both.
2. Read CHIP_ID (0xED9B) over SPI.
3. Configure the panel over AUX from the system: link rate 2.43 Gbit/s, lane
   count, self-refresh capability, and training with fixed TPS1 and TPS2
   times. The bridge has no AUX channel.
4. Write H_ACTIVE, V_ACTIVE, H_TOTAL, V_TOTAL, LINE_CYCLES, TU_VALID, LAG,
   MVID, NVID, SR_FRAMES, TPS1_CYCLES and TPS2_CYCLES with CTRL.enable clear.
   LINE_CYCLES is the input line period in link cycles (1800 at 1080p60),
   and TU_VALID must satisfy the fit rule of the interface specification (30
   on four lanes and 59 on two at 1080p60).
5. Set CTRL with enable, lanes4, sr_enable, the panel power bits and
   hdmi_hpd. The bridge trains the link and starts video at the next panel
   frame start.
6. Watch irq_n. IRQ.tx_lock_lost and IRQ.source_lost need no action, since
   the bridge retrains and sends black frames by itself, but they are worth
   logging.

Production test
---------------

- JTAG: IDCODE is 0x1ED9B001. There is no boundary scan register.
- Scan: write 1 to SCAN_MODE through the TAP, keep TMS low so that the TAP
  stays in Run-Test/Idle, and use TCK as the scan clock. The six chains use
  the scan roles of the pins as listed in the interface specification.
  scan_en is sampled 0 to 18 ns after TCK rises, and scan outputs are valid
  16 ns before the next rising edge. The chain definitions come with the
  hand-off views.
- Memory BIST: shift 1 into the BIST register (instruction 0b0100), wait
  8,000 link cycles, then read BIST (done and pass) and BIST_RESULT (fail
  flag and first failing address of each macro).

Hand-off views
--------------

``make handoff`` writes the GDS with seal ring and fill, the LEF abstract,
Liberty views at the three corners, the scan netlist with its chain
definitions, SPEF at each corner, and the SDC of each mode into
``build/handoff``. Which of these have been built and signed off is stated in
the README.

The PHY is a black box in the GDS, with its pins and nothing else. Its own
layout has to be merged in before tape-out. It sits inside the chip's seal
ring, and must keep clear what its abstract leaves free: the 6 um Metal5
strip along its outer edges with our ports, TopMetal1 over its north supply
strip and TopMetal2 over its east one.
