top-signoff-04: the full sign-off of the top-route-03 layout
===========================================================

This is the first complete sign-off report of the top. It ran ``signoff run signoff/nfc_top.toml
--record`` on the layout of top-signoff-03 (commit b5b372f, top-route-03), whose DRC, mutant, clock,
SDC, exception and constraint checks had not ended before. The layout and bank are the same, so the
figures that both runs give are the same. Its row is in ``runs/signoff.csv``.

::

    OPEN  electrical   10 of 19 items passed, 630 s
            fail slew/func/SS: 40 pins over; worst u_bank3/beat_data[162] 0.3573 ns (at most 0.32)
    OPEN  slack        62 of 63 items passed, 634 s
            fail setup/func/SS: -0.045401 ns (at least 0), fill0_valid to u_bank0/fill_valid; 3 of 11823 endpoints miss
    OPEN  ir           1 of 3 items passed, 1962 s
            fail drop/VDD: 2.0946 % (at most 1.6), 13.2 mV at clkbuf_leaf_20_clk (7.236, 82.35)
            fail drop/VSS: 2.1783 % (at most 1.6), 13.7 mV at u_xbar.u_line_beat1.u_macro (42.707, 235.584)
    FAIL  drc          3 of 5 items passed, 6505 s
            fail rule/M4.W.3: 3575 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (156.76, 210.77) in nfc_top ...
            fail rule/M5.AUX.3: 17566 of 'M5 may not bend' at (25.21, 112.34) in nfc_top ...
    PASS  mutants      2 of 2 items passed, 6683 s
    PASS  exceptions   3 of 3 items passed, 11082 s
    PASS  clocks       24 of 24 items passed, 11086 s
    PASS  constrained  26 of 26 items passed, 11086 s
    PASS  sdc          30 of 30 items passed, 11094 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail nfc_bank: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL nfc_top (not signed off): 24 passed; failed: drc, levels; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

DRC. The deck ran on 179 of the die's 891 windows. The M4.W.3 markers lie on the bank's M2 to M5 via
stacks, every 2.7 um along its rails, and the M5.AUX.3 markers on the column's vias. Both levels' GDS
have via cells of the same names (``VIA_VIA34``, ``VIA_VIA45`` and six more), written from each level's
DEF, and the top's GDS merge kept one cell of each name holding the shapes of both: the top's
``VIA_VIA45``, for one, then held the bank's M5 enclosure turned across its own. The bank's via cells now
carry the bank's name (``scripts/gds_prefix.py``), and the next full DRC of the top shows whether that
clears both rules.

The electrical, slack and IR misses are those of top-signoff-03; bank-signoff-04, top-route-04 and
top-route-05 give the fixes that followed.

Levels. The bank's GDS was written again after bank-signoff-03 (the same layout, streamed anew), so no
bank run had judged the GDS that this run read, and that run had failed besides.

The constraint checks (``sdc``, ``constrained``, ``exceptions``) and ``clocks`` passed; they ended between
11,082 and 11,094 s into the run, about three hours. Hold was met at
every corner (+8.1 ps worst). Power was 25.2 mW for the top's own cells on the workload's peak window.

Open in this run: DRC, levels, IR, setup and slew, each with its row in ``signoff/pending``.
