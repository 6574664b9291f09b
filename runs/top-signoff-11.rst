top-signoff-11: clock trees and grid reworked, commit 8971ed1
===============================================================

After top-signoff-10 two changes went into the layouts. The bank's pin-channel registers get their
group's leaf buffer at the depth of the other leaves, and the top's tree builder makes clusters of
30 registers at most in place of the leaf cutting after the tree (commit d2e23a8, record of the
cause in that commit's message and in the flow's comments). M8 over the banks carries VDD_RT and VSS
alone, and VDD reaches the east strip over an M9 strap of its own under the last column's middle
bump, which carries VDD in place of VSS (commit 8971ed1). Both levels were built from 8971ed1 and
signed off with ``signoff run signoff/nfc_bank.toml -j 6 --record`` (bank-signoff-15) and
``signoff run signoff/nfc_top.toml -j 8 --record`` (top-signoff-11). The drop probe ``make
probe-ir-pieces`` ran on the same layout (top-ir-probe-05), and so did the project's own checks and
the hand-off views with their load test (handoff-05, the top of this layout). Both runs renewed
``runs/signoff.csv``.

Besides the setup miss the top passed 27 checks: hold +10.2 ps at FF, clock-pin slew 47.7 ps at TT
against 60, DRC and LVS, coverage 99.7% of lines and 99.8% of branches, mutants 28 of 30 and 17 of
20, bench 16 of 16.

Verdicts
--------

::

    SIGNOFF PASS nfc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL nfc_top (not signed off): 27 passed; failed: slack; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.009714 ns (at least 0), fill2_beat to u_bank2/fill_beat;
         24 of 11823 endpoints miss, by 0.0775 ns in all

The top misses setup on the fill inputs of bank 2 at SS by 9.7 ps. The bank's clock pin is delayed
after the tree by as much as its fill inputs need, and each new tree moves that balance: -4.1 ps in
top-signoff-10, +40.8 ps in top-signoff-09. It stands in the pending list until an ECO on the routed
top closes it.

Drop and power
--------------

The peak window takes 0.500 fill lines per bank and cycle, one fill beat and one data read per bank
and cycle (``FIGURE peak_fill_lines_per_bank_cycle 0.5``, credit round trip 4 cycles, one beat per
port a cycle). Power on that window at SS: bank 75.33 mW (bank-signoff-15), whole block 327.1 mW
(top-signoff-11), of which the top's own is about 25.8 mW (derived).

::

    bank  drop/VDD_RT  0.47476% (2.99 mV), drop/VSS 0.47095% (2.97 mV), at most 0.7
    top   drop/VDD     0.90% (5.64 mV)      sign-off
          drop/VDD_RT  0.19% (1.21 mV)      sign-off, bank as an ideal conductor
          drop/VSS     0.84% (5.30 mV)      sign-off
    probe drop/VDD_RT  1.1856% (7.47 mV at u_bank3 (134.66, 244.126)), at most 1.7
          drop/VSS     1.3419% (8.45 mV at clkbuf_10_0__f_clk (344.979, 130.14)), at most 1.7
          drop/VDD     0.89556% (5.64 mV at output1905 (1.323, 156.33))

Sums of the two levels, with the probe's top figures:

.. list-table::
   :header-rows: 1

   * - Net
     - release 1.0 (15e1246), window 0.410
     - fb1eef7 (top-signoff-07, top-ir-probe-03), window 0.500
     - 8971ed1 (bank-signoff-15, top-ir-probe-05), window 0.500
   * - VDD_RT, bank + top at workload power
     - 0.52 + 1.65 = 2.17%
     - 0.42 + 1.37 = 1.79%
     - 0.47 + 1.19 = 1.66%
   * - VDD_RT at 1.25 times (limit 3%)
     - 2.71%
     - 2.24%
     - 2.08%
   * - VSS, bank + top
     - 0.60 + 1.51 = 2.11%
     - 0.47 + 1.43 = 1.90%
     - 0.47 + 1.34 = 1.81%
   * - VSS at 1.25 times
     - 2.64%
     - 2.38%
     - 2.27%
   * - VDD, top alone
     - 1.24%
     - 1.885%, over the top's 1.7%
     - 0.90%
   * - VDD at 1.25 times
     - 1.55%
     - 2.36%
     - 1.12%
   * - top's margin under the probe (1.7% less the worst)
     - 0.05% (VDD_RT)
     - 0.27% (VSS)
     - 0.36% (VSS)

With two VDD straps in eight on M8 (commit 5920ab5) the probe gave 1.563% on VDD_RT at the north edge
of bank 3 (top-ir-probe-04), 0.137% under the share. In the probe 64% of each bank's pin pieces lie in
its west 100 um, so about 300 mA of VDD_RT enters over bump columns 2 and 3, and the banks' north and
south edges there are 50 um from the nearest VDD_RT bump, so their current runs on M8, where VDD_RT
had three straps in eight. With M8 over the banks given back to VDD_RT and VSS, and the east strip
fed by a bump of its own, VDD_RT falls to 1.19% and VDD to 0.90%. The worst VSS node is now in the
east strip under the bump that changed net, at 1.34%.

Clocks and the project's checks
-------------------------------

::

    corner   sinks macro pins  insertion   earliest     skew   (ps, from the clk port)
    SS       24396         66      602.9      510.3     92.6
    TT       24396         66      439.1      372.7     66.4
    FF       24396         66      357.6      295.5     62.1
    FAIL SS: insertion delay 602.9 ps, over 595 ps

The skew passes at every corner (128.9 ps at SS in top-signoff-10), but the insertion delay misses
by 7.9 ps at SS. A trial build with the same clock scripts on the grid of 8210311 gave 521.6 ps and
71.5 ps. On this layout the top's registers sit at 529.3 to 602.9 ps and the banks' at 510.3 to
584.3 ps, about 60 ps later than in the trial at every level, and the cause was not traced. It stands
in the pending list as ``flat-clock-insertion``.

Scan shift, reset, banks off and memory BIST passed on the netlists. Flat timing passed (setup
+3.3 ps at SS, hold +8.9 ps at FF, across both levels with their own parasitics). The SLVT share is
15.2% (bank 14.6%, top 17.8%). The bump map and feed points agree with the die. The top's starting
utilization is 25.5% against 50% (pending). The hand-off views of this layout were written and read
back: HANDOFF LOAD TEST PASS.
