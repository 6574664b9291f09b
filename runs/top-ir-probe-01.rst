top-ir-probe-01: the top's static drop with the banks' current spread over their pins
======================================================================================

Sign-off's drop of the top on the final layout (top-route-09, commit edc35e2) was 0.21% on VDD_RT
and 0.73% on VSS (top-signoff-06), while the hand estimate of the Static IR drop section in the
design specification gives about 5 mV (0.8%) from a bump inside the array and a bound of 8.1 mV on
VDD_RT and 10.0 mV on VSS at the farthest points of the banks. This record traces the difference.

The cause
---------

Sign-off's drop analysis is OpenROAD's solver. Its network, as read from OpenROAD's public source
(the installed build's source was not read), gives each supply pin of an instance one node at the
pin's mean position and joins it to a node on every shape of that pin through 0.001 ohm, and it
draws the instance's whole current at that one node. The runs agree: sign-off's
``ir/VDD_RT.voltage.csv`` holds one row per bank, and the probe's one row per piece.
The bank's abstract gives each of VDD_RT and VSS as one pin of 346 M6 pieces of at most 5 um. In
the analysis each bank is therefore a star of 0.001 ohm links between all 346 pieces: the bank
conducts ideally from any piece to any other, in parallel with the top's grid, and its current
leaves through the pieces nearest the bumps. The figure is that of an ideal bank, not of a load
spread over the bank's area, and it lies below the hand estimate, which assumes the spread load.

This also corrects the reading in top-grid-01. Cutting the straps into pieces there did not feed
the bank at more points. It joined more points of the bank to the star, and so moved the analysis
from current that ran sideways along whole 268 um straps from their middles to the ideal bank.

The probe
---------

``make probe-ir-pieces`` (``scripts/ir_probe.py``, commit 19e6cd4) writes a copy of the bank's
abstract in which each of the 346 pieces of VDD_RT and of VSS is a pin of its own, a copy of the
top's final DEF that joins each such pin to its net beside the whole-net connection that the other
cells use, and a copy of the top's sign-off configuration that reads the two copies. It then runs
sign-off's ``ir`` check alone on them. The analysis then draws each bank's current in equal parts,
1/346 at each piece. Pieces of one strap still abut, so the strap stays one piece of metal in the
network, as in the layout. The bank's own grid below M6 is not in the network; the bank's own
sign-off (0.52% on VDD_RT, 0.60% on VSS, bank-signoff-09) covers it from ideal pins.

The run was made on the layout of top-route-09 with the files of the first version of the script;
the committed script wrote the same abstract and DEF again, byte for byte. From the run's report
(``signoff run ... --only ir``, 1,070 s, SIGNOFF PARTIAL since only this check ran):

::

    PASS  ir           3 of 3 items passed, 1070 s
    pass drop/VDD: 1.2398 % (at most 1.7), 7.81 mV at u_xbar.u_line_beat1.u_macro (42.707, 219.504)
    pass drop/VDD_RT: 1.6549 % (at most 1.7), 10.4 mV at u_bank2 (74.756, 164.95)
    pass drop/VSS: 1.5127 % (at most 1.7), 9.53 mV at u_bank0 (108.303, 9.67)

The worst piece of each bank, from the run's ``ir/NET.voltage.csv``:

.. list-table::
   :header-rows: 1

   * - Bank
     - VDD_RT (mV)
     - Where (um)
     - VSS (mV)
     - Where (um)
   * - 0
     - 9.34
     - (74.8, 58.1)
     - 9.53
     - (108.3, 9.7)
   * - 1
     - 10.36
     - (74.8, 82.2)
     - 6.00
     - (79.8, 65.8)
   * - 2
     - 10.43
     - (74.8, 165.0)
     - 6.17
     - (94.6, 127.2)
   * - 3
     - 9.18
     - (74.8, 189.0)
     - 8.18
     - (108.3, 236.7)

The mean over all pieces is 3.94 mV on VDD_RT and 3.96 mV on VSS. The worst pieces lie at the west
ends of the banks, beside the column, which holds no VDD_RT bump, and at the south and north edges
for VSS, where the array of bumps ends. That is where the specification's bound puts them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Hand estimate
     - Sign-off, ideal bank (top-signoff-06)
     - Probe, spread load (this run)
   * - VDD_RT, top
     - about 5 mV inside the array, 8.1 mV bound at 65.4 um, vias not counted
     - 1.30 mV (0.21%)
     - 10.4 mV (1.65%), mean 3.94 mV
   * - VSS, top
     - about 5 mV inside the array, 10.0 mV bound at 83.9 um, vias not counted
     - 4.61 mV (0.73%), at a clock buffer of the column
     - 9.53 mV (1.51%), mean 3.96 mV
   * - VDD, top
     - 
     - 7.81 mV (1.24%)
     - 7.81 mV (1.24%)

What it shows
-------------

- The difference between sign-off's figure and the hand estimate is the analysis' model of a
  hardened block, not the grid. With the load spread over the pins the drop lands near the hand
  estimate, and above the sheet bound by about the vias down to M6 that the bound leaves out.
- With the spread load the top stays within its share of 1.7% on every net, with 0.05% of margin
  on VDD_RT. With the bank's own drop the sums are 2.17% on VDD_RT and 2.11% on VSS, within the
  2.4% that the shares allow at the workload's power. The grid's aim of about 1.3% is not met in
  this model.
- Sign-off's ``ir`` figure of the top is that of an ideal bank. It is the figure that the sign-off
  judges, and the probe's figures are the ones that the integration notes give for the top's grid.

Not measured: the drop with the banks' current drawn where their cells and macros lie rather than
in equal parts per piece, and the drop at the fill rate that the peak workload names (see the
pending list).
