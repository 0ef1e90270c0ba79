Sign-off of channel_group
=========================

Release 1.0 (commit c97a221), from ``make signoff`` in a clean clone; every check line is in runs/release.rst:

::

    SIGNOFF PASS channel_group: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

The run below is the earlier one that this record first held.

Whole run of ``signoff run -j 6 signoff/channel_group.toml --record`` on the ECO database of run 13
(flow of commit a6212eb, bench of commit 664f30e). The check lines as printed:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    OPEN  design       13 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    N/A   macros       the layout holds no macro
    PASS  structure    6 of 6 items passed, 11 s
    PASS  grid         7 of 7 items passed, 15 s
    PASS  placement    4 of 4 items passed, 21 s
    PASS  crossings    5 of 5 items passed, 28 s
    PASS  antenna      1 of 1 items passed, 33 s
    PASS  equiv        5 of 5 items passed, 33 s
    PASS  electrical   13 of 13 items passed, 93 s
    PASS  parasitics   3 of 3 items passed, 94 s
    PASS  corners      12 of 12 items passed, 94 s
    PASS  slack        42 of 42 items passed, 94 s
    PASS  exceptions   3 of 3 items passed, 143 s
    PASS  constrained  19 of 19 items passed, 143 s
    PASS  clocks       10 of 10 items passed, 143 s
    PASS  sdc          20 of 20 items passed, 143 s
    PASS  routing      6 of 6 items passed, 189 s
    PASS  rtl          5 of 5 items passed, 192 s
    PASS  lvs          9 of 9 items passed, 242 s
    PASS  drc          3 of 3 items passed, 257 s
    PASS  bench        15 of 15 items passed, 276 s
    PASS  coverage     3 of 3 items passed, 281 s
    PASS  power        3 of 3 items passed, 294 s
    PASS  ir           2 of 2 items passed, 310 s
    PASS  gatesim      24 of 24 items passed, 318 s
    PASS  mutants      2 of 2 items passed, 456 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN channel_group (not signed off): 27 passed; open: design; not applicable: frozen, macros, rebuilt, levels, faults, record

``design`` is open on the tool row of signoff/pending: the check counts every bind statement of the bench as
reaching inside the design.
