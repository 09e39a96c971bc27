Runs
====

One row per run that decided something. Setup figures are at the slow corner
with the implementation constraints, before the clock tree unless the stage
says otherwise; hold is read only once the tree is built.

=================== ======== ============== ========= ======== ========= ===== ============== ========================
Run                 Commit   Stage reached  WNS (ns)  TNS (ns) Hold (ns) Ovfl  Router DRC     Cell area (um2)
=================== ======== ============== ========= ======== ========= ===== ============== ========================
lines_study         81dc721  synthesis      n/a       n/a      n/a       n/a   n/a            358,221 (LINES = 4)
trial_placement     f23c827  global route   -0.50     n/a      n/a       0     n/a            484,922 placed
first_mutants       78cf586  RTL checks     n/a       n/a      n/a       n/a   n/a            n/a
=================== ======== ============== ========= ======== ========= ===== ============== ========================

Records: lines_study.rst, trial_placement.rst, first_mutants.rst.
