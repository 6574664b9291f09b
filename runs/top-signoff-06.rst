top-signoff-06: the top's full sign-off on the final layouts, not ended when recorded
=====================================================================================

``signoff run signoff/nfc_top.toml -j 6 --record`` started at 14:43 on the top of top-route-09
(commit edc35e2), after the bank's pass in bank-signoff-09, with every check in the three modes, the
clock and constraint checks included. When this record was written, 3 h 15 min into the run, every
check that had ended had passed:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 44 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  structure    6 of 6 items passed, 65 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  crossings    10 of 10 items passed, 511 s
    PASS  equiv        6 of 6 items passed, 595 s
    PASS  lvs          7 of 7 items passed, 968 s
    PASS  rtl          6 of 6 items passed, 972 s
    PASS  grid         9 of 9 items passed, 1008 s
    PASS  parasitics   3 of 3 items passed, 1308 s
    PASS  electrical   19 of 19 items passed, 1308 s
    PASS  slack        63 of 63 items passed, 1310 s
    PASS  corners      14 of 14 items passed, 1311 s
    PASS  bench        16 of 16 items passed, 1347 s
    PASS  power        4 of 4 items passed, 1509 s
    PASS  routing      5 of 5 items passed, 1570 s
    PASS  macros       11 of 11 items passed, 1577 s
    PASS  coverage     3 of 3 items passed, 1733 s
    PASS  ir           3 of 3 items passed, 2034 s
    PASS  gatesim      24 of 24 items passed, 2316 s
    PASS  drc          3 of 3 items passed, 5340 s
    PASS  mutants      2 of 2 items passed, 5585 s

``clocks``, ``sdc``, ``constrained`` and ``exceptions`` had not ended. Their timing audit of func
and iso had finished at 2 h 6 min and 2 h 27 min, and that of shift was still running. ``goals``,
``levels`` and ``record`` follow them, so the run had given no verdict and written no report, and
``runs/signoff.csv`` keeps the top's figures of its last recorded run. The ``goals`` check will fail
on the die area (85,461 um² against at most 78,000), which stands in the pending list, so the best
verdict that this run can give is SIGNOFF OPEN.

Setup and hold. The run's slack check passed 63 of 63 items. Its report was not written, so the
figures below are those of ``--only slack,electrical`` on the same layout (top-route-09), which
passed the same items:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +21.4 / +150.2 / +215.2
     - +23.3 / +16.2 / +8.8
   * - iso
     - +52.4 / +288.9 / +350.4
     - +23.3 / +16.2 / +8.8
   * - shift
     - +538.4 / +725.2 / +829.8
     - +23.3 / +16.2 / +8.8

IR drop. The grid of top-grid-01, with each bank's supply pins given in pieces of 5 um, carries the
banks' current within the top's share of 1.7% on every net. From the solver's logs of the run:

::

    VDD     total power 2.52e-02 W, worst drop 7.81e-03 V, 1.24 %, at u_xbar.u_line_beat1.u_macro (42.707, 219.504)
    VDD_RT  total power 2.96e-01 W, worst drop 1.30e-03 V, 0.21 %, at u_bank0 (175.159, 31.398)
    VSS     total power 3.21e-01 W, worst drop 4.61e-03 V, 0.73 %, at clkbuf_11_3__f_clk (24.462, 45.9)

Sign-off's drop lies well below the hand estimate of the Static IR drop section in the design
specification, which gives about 5 mV from a bump inside the array and up to 10 mV at the banks'
corners. The difference has not been traced, and it is listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-05
     - top-signoff-06
   * - Setup, worst (ps)
     - +4.0
     - +21.4 (top-route-09, ``--only``)
   * - Hold, worst (ps)
     - +6.9
     - +8.8 (top-route-09, ``--only``)
   * - Pins over the slew limit
     - 2 (east strip)
     - 0 (worst 249.1 ps)
   * - Static drop VDD / VDD_RT / VSS
     - 1.45% / 5.10% / 6.48%
     - 1.24% / 0.21% / 0.73%
   * - Power, whole block (mW)
     - 323.6
     - 321 (VSS total in the drop analysis)
   * - DRC, judged markers
     - 4,075 (M4.W.3)
     - 0
   * - Clock and constraint checks
     - not run
     - not ended when recorded
   * - Die (um)
     - 327.942 x 263.52
     - 345.924 x 247.05 (85,461 um², goal at most 78,000)

DRC. The top's GDS, with the four banks merged, passed the deck. The M4.W.3 markers of top-signoff-05
stood on the M4 pads of the bank's rail vias over its data macros. Since the bank gives those vias a
single row of cuts (bank-signoff-07), no such marker remains, and the ``tool:`` row that stood for
the rule is gone from the pending list.

The run was stopped before it ended. The same layout, rebuilt byte for byte from a clean checkout,
ran every check to the end in release-1.0: the clock and constraint checks passed after 2 h 37 min,
and the top gave SIGNOFF OPEN on the die area alone.
