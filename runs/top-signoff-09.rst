top-signoff-09: whole sign-off of both levels on commit 90fd406
=================================================================

Both levels were built from commit 90fd406 (two VDD straps in eight on the top's M8, the bank's miss
and fill inputs at 720 ps, long clock leaves of the top cut in parts under copies of their buffer,
and the bump map and feed points written again from the current die), and signed off with
``signoff run signoff/nfc_bank.toml -j 6 --record --out build/signoff/nfc_bank`` (bank-signoff-13)
and ``signoff run signoff/nfc_top.toml -j 9 --record --out build/signoff/nfc_top``
(top-signoff-09). ``runs/signoff.csv`` was renewed by both.

Verdicts
--------

::

    SIGNOFF PASS nfc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN nfc_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's one open item is the die-area goal, 86,625 um² (347.976 x 248.940 um) against 78,000,
which stands in the pending list.

Bank (bank-signoff-13)
----------------------

The bank's figures equal those of bank-signoff-12 on commit 5920ab5: setup +30.7 / +107.5 / +130.0
ps in func at SS / TT / FF, hold +21.2 / +15.0 / +9.4 ps, drop 0.518% worst, power 75.36 mW, 31,741
cells at synthesis, die 16,408 um².

Top (top-signoff-09)
--------------------

Worst slack in ps, TNS 0 everywhere:

::

    mode   setup SS   setup TT   setup FF   hold SS   hold TT   hold FF
    func      +40.8     +174.3     +238.5     +23.1     +15.1      +8.0
    iso       +42.6     +284.9     +362.0     +23.1     +15.1      +8.0
    shift    +556.6     +746.3     +846.8     +23.1     +15.1      +8.0

Static drop on the peak window (0.500 fill lines per bank and cycle), at 326.6 mW for the whole block:

::

    drop/VDD     0.94429% (5.95 mV at output1478 (1.944, 87.75)), at most 1.7
    drop/VDD_RT  0.25889% (1.63 mV at u_bank0), at most 1.7
    drop/VSS     0.94143% (5.93 mV at rebuffer5315 (24.732, 5.4)), at most 1.7

Clock slew at typical, worst 50.0 ps against 60 (``u_xbar.line_owes[162]``), where top-signoff-08 on
commit 5920ab5 failed with 67.0 ps at a row clock gate's single BUFx8 leaf of 36 registers spread over
41 um. The flow now cuts every leaf of more than 30 registers in parts, each under a copy of the
leaf's buffer fed from the buffer's own input (six leaves of 36). A first version put a BUFx4 under
the leaf buffer for each part; the project's flat clock check then read 102.4 ps of skew at SS
against 100, since those rows became the latest sinks, and the copies at the same depth gave 97.7 ps.

Mutants 28 of 30 and 17 of 20 caught, coverage 99.7% of lines and 99.8% of branches, bench 16 of 16.

Not done in this run
--------------------

The project's own checks on this layout (``make -k netsim check-flat-timing check-clock-tree
check-utilization check-slvt signoff-sources-check``) passed scan shift, reset, banks off, memory BIST,
flat timing, the clock tree (skew 97.7 ps at SS), the SLVT share and the feed points' check, and failed
the top's starting utilization (25.5% against 50%, listed as pending). The drop probe ``make
probe-ir-pieces`` ended with exit code 0; its figures were not read into this record. The hand-off
views were not written from this layout.
