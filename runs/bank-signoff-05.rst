bank-signoff-05: the bank signed off
====================================

``signoff run signoff/nfc_bank.toml --record`` ran in full on the bank of top-route-06 (files of commit
b04ad4c, pending list of commit 8992bd4) and gave the project's first pass:

::

    PASS  electrical   19 of 19 items passed, 975 s
    PASS  slack        54 of 54 items passed, 977 s
    PASS  drc          3 of 3 items passed, 1854 s
    PASS  ir           2 of 2 items passed, 1880 s
    PASS  mutants      2 of 2 items passed, 2103 s
    SIGNOFF PASS nfc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

An earlier start of the same run, with the pending rows of bank-signoff-03 still listed, failed its
slack check only because a row named a miss that was gone ("nothing fails under the pending row"); the
rows were taken off and the run started again.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-signoff-03
     - bank-signoff-05
   * - Setup, worst: func / iso / shift at SS (ps)
     - -5.9 / +24.6 / +6,709
     - +8.9 / +29.0 / +6,688
   * - Setup at TT / FF, func (ps)
     - +89.5 / +118.7
     - +102.1 / +126.1
   * - Hold at SS / TT / FF (ps)
     - +20.2 / +14.2 / +8.9
     - +21.8 / +16.1 / +9.7
   * - Output slew, worst at SS (ps)
     - limit 320
     - 100.7 (limit 150, from the constraints)
   * - Clock pin slew at TT (ps)
     - 78.5 on 54 pins
     - 55.4
   * - Clock insertion at SS (ps), skew, port skew (ps)
     - 246.5 mean
     - 286.8 mean, 60.1, 35.9
   * - Static drop, VDD_RT / VSS
     - 0.52% / 0.52%
     - 0.52% / 0.53%
   * - Power on the workload's peak window
     - 74.1 mW
     - 74.5 mW (macros 61.8 mW)
   * - DRC
     - 0 (39,946 stock-class markers)
     - 0 (42,558 stock-class markers, 37 of 182 windows)
   * - Coverage, lines / branches
     - 99.7% / 99.7%
     - 100% / 100%
   * - Mutants, all / control
     - 29 of 30
     - 29 of 30 / 14 of 20
   * - Cell area at the end (um2)
     - 5,035
     - 5,150

The gains come from the repair on the routed layout, the repair margin of 20 ps, the 150 ps limit on
the outputs and the clock buffers inside the channel regions (bank-signoff-04). Its row in
``runs/signoff.csv`` replaces that of bank-signoff-03.

The figures rest on the fakeram models' typical-only timing views and on the configured macro power
(3.0, 1.5 and 0.8 mW a macro), as the run's notes say.
