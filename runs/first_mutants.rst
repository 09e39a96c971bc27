First coverage and mutant run
=============================

The first run of the coverage and mutant checks, once all nine bench runs
passed on the RTL, with ``signoff run signoff/edpb_chip.toml --only
coverage,mutants`` at commit 3d96f06.

Before it plants any mutant, the mutant check runs the bench on the RTL as
Yosys reads it. Two runs failed there while they passed on the RTL as
Verilator reads it::

    ERROR mutants      0 of 1 items passed, 107 s
            error run: with no mutant on, run test=selfrefresh of edpb_tb does not pass on the
            RTL as Yosys reads it: BENCH FAIL, after: ERROR 182.747 us: SR_COUNT 0 after an
            identical frame, expected 1 to SR_FRAMES

Every input line was reported as changed, so self-refresh was never entered.
The line CRC unit's own unit bench, run on line_crc as Yosys reads it, failed
the same way. A trace of both versions showed the first difference at the
CRC macro's bit mask: Yosys wrote an empty mask where the RTL wrote 0xFFFF to
field 2, so the new CRC was never stored. The mask was built in an
always_comb block by an indexed part-select on the left-hand side,
``ram_mask[16 * line_number[1:0] +: 16] = 16'hFFFF``. It is now a shift,
``{48'd0, 16'hFFFF} << {line_number[1:0], 4'd0}``, and the field select on the
read side likewise. The synthesized chip would have carried the same fault,
since the flow reads the RTL the same way.

After the fix (commit 78cf586), the same run gave::

    PASS  bench        14 of 14 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 134 s
    FAIL  mutants      1 of 2 items passed, 281 s
            fail all: 60 % (at least 85), 18 of 30 caught (2 others proved equivalent)

Coverage is above 90% of lines and branches. The control mutants pass; of the
30 drawn over all modules, 12 survive. Most of them change behaviour that no
run exercises: the BIST's result on a faulty memory (the kit's memory model
has no faults), control characters other than 0x354 on channels 1 and 2,
bits of MVID that the runs leave at zero, a CRC change confined to one bit,
and the test mode. Better tests for these are being written. No survivor was
answered by a change of the design.
