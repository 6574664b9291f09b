bank-signoff-02: the bank's full sign-off
=========================================

The full sign-off (``signoff run signoff/nfc_bank.toml --record``) ran on the layout of bank-route-02
(commit 0e73356), in func, iso and shift at SS and FF. Every check passed but the static IR drop of
VDD_RT, which missed by 0.002% of the supply:

::

    FAIL  ir           1 of 2 items passed, 1864 s
            fail drop/VDD_RT: 0.80238 % (at most 0.8), 5.06 mV at u_masks.g_macro[3].u_mask.u_macro (70.816, 32.304)
    PASS  slack        54 of 54 items passed, 904 s
    PASS  electrical   19 of 19 items passed, 896 s
    PASS  drc          3 of 3 items passed, 1807 s
    PASS  mutants      2 of 2 items passed, 2028 s
    SIGNOFF FAIL nfc_bank (not signed off): 26 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-signoff-01
     - bank-signoff-02
   * - Setup slack, worst mode and corner (ps)
     - +17.6
     - +6.6
   * - Hold slack, worst mode and corner (ps)
     - +9.4
     - +9.7
   * - Power at the peak window (mW)
     - 73.3
     - 73.6
   * - Static drop, VDD_RT / VSS
     - 2.24% / 2.24%
     - 0.802% / under 0.8%
   * - Cell area (um2)
     - 5,052
     - 5,047
   * - Line / branch coverage
     -
     - 99.7% / 99.7%

The M6 pair across the data row moved the worst drop from the middle of the data macros to the last
mask macro of the front end, whose supply also comes down M5 straps 0.12 um wide at a 2.7 um pitch.
The M5 straps are now 0.216 um wide, the next width that the kit allows, which gives M5 about 7% more
of its tracks to the grid.

The figures of this run were written to ``runs/signoff.csv`` with ``--record``. The drop, the power
and the slack through the macros rest on the macros' typical-only views and on the macro powers of
the configuration, so they are estimates.
