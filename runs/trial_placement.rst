Trial placement
===============

The first run of the whole RTL through global placement and a global route,
at commit f23c827, with ``make place`` and ``make congestion`` on four
threads. It sized the die, checked that the floorplan routes, and showed
where the link clock is short.

Synthesis gave 24,602 cells on 395,565 um2, of which 4,565 flops and 4,180
tie cells. The ties hold the reset pins of flops that have no reset, since
every sg13g2 flop has one. With the seven SRAMs (1,050,717 um2) the die came
out at 2670 um, with the L at 51.79%.

Placement, from build/flow/4_place.rpt and the global router's report::

    placed cells         27391 (2790 buffers)
    cell area            484922 um2
    HPWL                 1.355 m
    worst slack link_clk 0.459 ns
    [INFO GPL-1014] Final placement area: 513978.12 (+5.94%)
    Total          2224922        252583           11.35%             0 /  0 /  0
    worst slack link_clk -0.501 ns
    worst slack tmds_clk 6.132 ns
    worst slack tck      -2.105 ns

The global route has no overflow and uses 11% of the tracks, so the
floorplan routes easily. The placer's own congestion estimate looked worse
(23% of tiles over), which the real global route did not confirm.

The link clock is met at the placement estimate and 0.50 ns short after the
global route. The worst paths end at A_DIN of the two lowest SRAMs of the
south stack: about 15 gate levels of the line buffer's write path, then an
a22oi_1 driving about 1 mm of wire. Two fixes are open: timing repair with
the routed estimate, and a register per macro on the write port in the line
buffer. TCK is 2.1 ns short at tdo, where the 30 mA pad takes about 4.3 ns
into 10 pF; that is the miss the design review expected.

Not checked in this run: the clock tree, hold, routing, IR drop and every
sign-off item beyond the early constraint checks.
