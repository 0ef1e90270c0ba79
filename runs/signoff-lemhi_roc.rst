Sign-off of lemhi_roc
=====================

Release 1.0 (commit c97a221), from ``make signoff`` in a clean clone; every check line is in runs/release.rst:

::

    SIGNOFF PASS lemhi_roc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The run below is the earlier one that this record first held.

Whole run of ``signoff run -j 10 signoff/lemhi_roc.toml --record`` on run 15 (commit e47bb54). The check lines
as printed:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 2 s
    OPEN  design       13 of 14 items passed, 4 s
    ERROR rtl          0 of 1 items passed, 8 s
    ERROR equiv        0 of 1 items passed, 8 s
    PASS  structure    7 of 7 items passed, 14 s
    FAIL  crossings    3 of 4 items passed, 21 s
    PASS  grid         7 of 7 items passed, 52 s
    PASS  antenna      1 of 1 items passed, 69 s
    PASS  parasitics   3 of 3 items passed, 74 s
    FAIL  electrical   11 of 19 items passed, 75 s
    FAIL  slack        47 of 48 items passed, 79 s
    PASS  corners      12 of 12 items passed, 79 s
    PASS  bench        15 of 15 items passed, 166 s
    FAIL  clocks       8 of 10 items passed, 169 s
    PASS  constrained  19 of 19 items passed, 169 s
    PASS  exceptions   3 of 3 items passed, 169 s
    PASS  placement    4 of 4 items passed, 174 s
    PASS  routing      6 of 6 items passed, 188 s
    PASS  sdc          20 of 20 items passed, 209 s
    PASS  gatesim      24 of 24 items passed, 216 s
    PASS  power        3 of 3 items passed, 223 s
    ERROR ir           0 of 2 items passed, 225 s
    PASS  coverage     3 of 3 items passed, 228 s
    PASS  macros       15 of 15 items passed, 237 s
    PASS  lvs          12 of 12 items passed, 399 s
    PASS  mutants      2 of 2 items passed, 452 s
    PASS  drc          3 of 3 items passed, 658 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lemhi_roc (not signed off): 21 passed; failed: equiv, rtl, crossings, ir, slack, clocks, electrical; open: design, levels; not applicable: frozen, rebuilt, faults, record

A run of lock, crossings, equiv, rtl, electrical, power and ir after the configuration fixes of the next commit
(new feed points, the afe_disc crossing as scheme other, [[inserted]] on block ports only):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  crossings    4 of 4 items passed, 19 s
    FAIL  electrical   15 of 19 items passed, 40 s
    FAIL  equiv        5 of 6 items passed, 46 s
    FAIL  rtl          4 of 6 items passed, 86 s
    PASS  power        3 of 3 items passed, 90 s
    PASS  ir           2 of 2 items passed, 172 s
    SIGNOFF FAIL lemhi_roc (not signed off): 4 passed; failed: equiv, rtl, electrical; not run: design, bench, coverage, mutants, gatesim, size, structure, frozen, placement, macros, grid, routing, an

Each remaining miss stands in signoff/pending with its figure.
