Line buffer depth study
=======================

The line buffer keeps LINES input lines of LINE_WORDS = 720 words in
LINE_MACROS = ceil(LINES x 720 / 512) SRAMs. Word w of slot s is buffer word
g = 720 s + w and is stored in macro g mod LINE_MACROS at address
g div LINE_MACROS. Because 720 is a multiple of 5, 6 and 8, every slot starts
at macro 0, at address s x 720 / LINE_MACROS (for example 120 s with six
macros). Input and panel line n use slot n mod LINES with tag n div LINES. For
LINES = 4 these are bit fields of the line number, and for 3 and 5 they come
from a small divider by a constant on the write side (packer) and on the read
side (at read_line_start).

The line buffer, its packer and its write queue now take every width from the
package, so LINES = 3, 4 and 5 all elaborate. The BIST result ports are
LINE_MACROS and 9 x LINE_MACROS bits wide, which is 6 and 54 bits at
LINES = 4 as the core expects.

What was run
------------

The line buffer unit tests ran at LINES = 4 from the repository files, and at
LINES = 3 and 5 from a copy of the RTL with LINES changed in the package. The
testbench takes LINES from the package, so the same bench covers all three.

======= ============================ ===================
LINES   line_buffer_tb               line_crc_tb
======= ============================ ===================
3       4093 passed, 0 failed        26 passed, 0 failed
4       4093 passed, 0 failed        26 passed, 0 failed
5       4093 passed, 0 failed        26 passed, 0 failed
======= ============================ ===================

At LINES = 4 we also compared the new line_buffer with the previous one in
yosys (equiv_make, equiv_simple and equiv_induct with the SRAM pins cut out as
ports). All 5,805 equivalence points were proven, so the behaviour at
LINES = 4 is unchanged.

Synthesis used yosys 0.69 with read_slang --ignore-assertions, black boxes for
the sg13g2 cells used in the RTL, the I/O cells, the SRAM (from its slow
Liberty view) and the PHY, then synth -flatten, dfflibmap and
abc -D 8230, both with the Liberty sg13g2_stdcell_slow_1p08V_125C. The whole
chip was synthesized at LINES = 4 only, since the TAP and the core keep seven
BIST result slots and do not elaborate at 3 or 5. For those we synthesized
line_buffer alone (with its sram_512x64 wrappers and BIST collars) at
LINES = 3, 4 and 5, and took each chip figure as the LINES = 4 chip minus
line_buffer at 4 plus line_buffer at L.

Results
-------

Cells are standard cells, including the few instantiated in the RTL. Pads, the
PHY and the SRAMs are counted apart. The area is standard-cell area, and the
last column adds 150,102 um2 per SRAM.

===== ====== ====== ====== ====== ========= ========== ==========
LINES Line   Total  Cells  Flops  Buffers,  Cell area  With SRAMs
      macros macros               inverters (um2)      (um2)
===== ====== ====== ====== ====== ========= ========== ==========
3     5      6      16,470 4,460  608       352,093    1,252,707
4     6      7      16,709 4,565  660       358,221    1,408,938
5     8      9      17,555 4,767  621       374,571    1,725,492
===== ====== ====== ====== ====== ========= ========== ==========

The line buffer alone gives the differences.

===== ====== ====== ========= ==========
LINES Cells  Flops  Buffers,  Cell area
                    inverters (um2)
===== ====== ====== ========= ==========
3     4,340  1,258  94        95,254
4     4,579  1,363  146       101,383
5     5,425  1,565  107       117,732
===== ====== ====== ========= ==========

From the LINES = 4 chip report::

   16756 1.97E+06 cells
       7 1.05E+06   RM_IHPSG13_1P_512x64_c2_bm_bist
    4565 2.24E+05   sg13g2_dfrbpq_1
  Chip area for module '\edpb_chip': 1970537.670000

The 16,756 there include the seven SRAMs, the PHY and 39 pads. Each extra
macro costs about 85 to 90 flops, mostly its 64-bit capture register and its
part of the BIST collar, and each extra slot adds a tag of about 22 flops.

Before and after at LINES = 4
-----------------------------

======================= ====== ====== ========= ==========
Run                     Cells  Flops  Buffers,  Cell area
                                      inverters (um2)
======================= ====== ====== ========= ==========
chip, previous RTL      16,930 4,565  697       357,635
chip, generic RTL       16,709 4,565  660       358,221
line_buffer, previous   4,481  1,363  166       101,801
line_buffer, generic    4,579  1,363  146       101,383
======================= ====== ====== ========= ==========

The logic is proven equal, so the spread of about 1 % in cells is ABC
choosing differently on a slightly different input netlist, not a change of
design. The 239 cells saved at LINES = 3 are close to this spread.

Decision
--------

We keep LINES = 4. It is the only value that gives seven SRAMs (six line
macros and the CRC macro). LINES = 3 saves one SRAM and about 240 cells, and
LINES = 5 needs nine SRAMs and about 850 more cells. All three counts are
about half of 32,000 cells, and the gap between them is small against that, so
the macro count decides. LINES = 4 also matches the LAG range of 1 to 3 in the
Interface specification (Panel timing and lag) and the seven BIST result slots
of the TAP. Nothing was added or removed to move the cell count.

Open points
-----------

- The chip comes to about 16,700 standard cells before placement, well short
  of the 32,000 the project plans for. This count has no buffering from
  repair and no tie cells. The gap was not followed up here.
- The chip figures for LINES = 3 and 5 are derived, not synthesized, and
  carry the ABC spread above.
- At LINES = 3 and 5 the divider lies between read_line (a register in the
  self-refresh controller) and the read position registers. A rough STA of the
  unbuffered line_buffer netlist put the path from read_line at about 3.4 ns
  for 3 and 5.6 ns for 5, against 1.3 ns for 4, so a real LINES = 5 build would want the
  slot and tag computed a cycle earlier. Timing was not otherwise checked.
- One of the twelve sg13g2_IOPadIn cells was dropped by opt_clean because its
  input is unused. The pads are not counted as cells, so the table is not
  affected.
