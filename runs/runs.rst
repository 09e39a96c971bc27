Runs
====

One row per run that decided something. Setup figures are at the slow corner
with the implementation constraints, before the clock tree unless the stage
says otherwise; hold is read only once the tree is built. The routed rows
give sign-off's slack at the slow corner for setup and the fast corner for
hold, with tdo left out (it misses by 4.13 ns, a listed miss).

=================== ======== ============== ========= ======== ========= ===== ============== ========================
Run                 Commit   Stage reached  WNS (ns)  TNS (ns) Hold (ns) Ovfl  Router DRC     Cell area (um2)
=================== ======== ============== ========= ======== ========= ===== ============== ========================
lines_study         81dc721  synthesis      n/a       n/a      n/a       n/a   n/a            358,221 (LINES = 4)
trial_placement     f23c827  global route   -0.50     n/a      n/a       0     n/a            484,922 placed
first_mutants       78cf586  RTL checks     n/a       n/a      n/a       n/a   n/a            n/a
first_route         e2f27b4  routed, GDS    -1.33     -7.59    -0.032    0     0              550,320
first_route ECO     e2f27b4  ECO routed     -3.46     -75.6    +0.076    n/a   0              n/a (rejected)
=================== ======== ============== ========= ======== ========= ===== ============== ========================

Records: lines_study.rst, trial_placement.rst, first_mutants.rst,
first_route.rst (which also holds the ECO round).
