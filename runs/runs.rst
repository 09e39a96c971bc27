Runs
====

One row per run that decided something. Setup figures are at the slow corner
with the implementation constraints, before the clock tree unless the stage
says otherwise; hold is read only once the tree is built. The routed rows
give sign-off's slack at the slow corner for setup and the fast corner for
hold, with tdo left out (a listed miss).

=================== ======== ============== ========= ======== ========= ===== ============== ========================
Run                 Commit   Stage reached  WNS (ns)  TNS (ns) Hold (ns) Ovfl  Router DRC     Cell area (um2)
=================== ======== ============== ========= ======== ========= ===== ============== ========================
lines_study         81dc721  synthesis      n/a       n/a      n/a       n/a   n/a            358,221 (LINES = 4)
trial_placement     f23c827  global route   -0.50     n/a      n/a       0     n/a            484,922 placed
first_mutants       78cf586  RTL checks     n/a       n/a      n/a       n/a   n/a            n/a
first_route         e2f27b4  routed, GDS    -1.33     -7.59    -0.032    0     0              550,320
first_route ECO     e2f27b4  ECO routed     -3.46     -75.6    +0.076    n/a   0              n/a (rejected)
second_route 1      5b45f24  global route   -3.75     n/a      n/a       0     n/a            n/a (stopped)
second_route 2      5b45f24+ global route   met       n/a      n/a       0     n/a            n/a (stopped)
second_route 3      85d57b2  routed         -2.04     -29.1    -0.163    0     0              608,010 (superseded)
second_route        cef23cf  routed, GDS    -0.519    -4.22    +0.062    0     0              660,830 (2670 um die)
second_route 2716   26a2b77  routed, GDS    -0.540    -4.58    +0.057    0     0              659,836
third_route         e45166c  routed, GDS    -0.029    -0.076   +0.050    0     0              661,182
fourth_route        a443508  routed, GDS    +0.204    0        +0.044    0     0              665,530
release             0b81f96  make signoff   +0.204    0        +0.044    0     0              665,531
record check        70b787e  make signoff   +0.204    0        +0.044    0     0              665,531
final               d5c557d  make signoff   +0.204    0        +0.044    0     0              665,531
eco_panel_timing    e4ac7a5  ECO, GDS       +0.230    0        +0.044    0     0              690,383 (development build)
release_1_2         75e411b  make signoff   +0.230    0        +0.044    0     0              690,383 (release 1.2, ECO)
bist_span_ir        75e411b  BIST power, IR n/a       n/a      n/a       n/a   n/a            n/a (both levels)
release_1_2 final   1586c89  make signoff   +0.230    0        +0.044    0     0              690,383 (release 1.2, exit 0)
release_1_3 dev 1   8e494f1  make signoff   +0.300    0        +0.028    0     0              690,205 (full-motion window, one pad a supply)
release_1_3 dev 2   ed8ff6f  make signoff   +0.316    0        +0.053    0     0              688,013 (development build)
release_1_3         8f080a3  make signoff   +0.316    0        +0.053    0     0              688,013 (release 1.3)
release_1_4 dev     75f41d8  make signoff   +0.168    0        +0.062    0     0              694,237 (development build)
release_1_4         ee09e02  make signoff   +0.168    0        +0.062    0     0              694,237 (release 1.4)
ring_spacing        082b6bb  make signoff   +0.168    0        +0.062    0     0              694,237 (TopMetal2 ring)
=================== ======== ============== ========= ======== ========= ===== ============== ========================

The second_route rows 1 to 3 are the one-stage versions of the SRAM input
register; their WNS is the flow's own figure at global route or, for row 3,
on the nominal extraction. Row 2 ran with a placement script between
5b45f24 and 8929e33 that moved only the SRAM input drivers and was not
committed on its own. The DRC column gives the router's count; the DRC
deck's result is in the records.

Records: lines_study.rst, trial_placement.rst, first_mutants.rst,
first_route.rst (which also holds the ECO round), second_route.rst,
third_route.rst, fourth_route.rst, release.rst (the ``make signoff`` of
release 1.0 from a clean checkout), final.rst (the ``make signoff`` runs of
commit 70b787e and of release 1.1, commit d5c557d, from clean checkouts),
eco_panel_timing.rst (the panel timing ECO on release 1.1's database, its
development build, and the ECO bench's bad case on release 1.1),
release_1_2.rst (the ``make signoff`` runs of the release 1.2 commits
1586c89 and 75e411b from clean checkouts, with the picture of the ECO's
cells, eco_cells.png),
bist_span_ir.rst (the BIST-mode IR drop over BIST alone, on both levels),
release_1_3.rst (release 1.3: the six mends, the full-motion power window,
the two grid mends with their studies, its development builds and its
``make signoff`` from a clean checkout), release_1_4.rst (release 1.4: the
front end's frame start for frames of one or two active lines, its
development build and its ``make signoff`` from a clean checkout),
ring_spacing.rst (the core ring 5 um apart on TopMetal2 for the kit's rule
TM2.bR, the check that stands in for the kit's deck, a development build
and a ``make signoff`` of 082b6bb from a clean clone).
