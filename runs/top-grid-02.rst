top-grid-02: the bump map over the banks' west ends
===================================================

With each bank's current spread over its supply pins, the top's drop on VDD_RT was 1.65% against
its share of 1.7% (top-ir-probe-01), so the grid kept 0.05% of margin where closure aimed at about
1.3%. This record traces the worst node to its cause and derives the change, a new bump map. The
layout is unchanged by it.

The worst node
--------------

The network of the probe's drop run on VDD_RT (the release-1.0 layout with the banks' pins split
into pieces) was written out by the router's drop analysis and solved again outside it, which gave
the same worst piece, 10.42 mV at (74.76, 164.95) um on the west end of bank 2, and the voltage of
every node of the grid. Within 3 um of that piece the grid stands at:

.. list-table::
   :header-rows: 1

   * - Node
     - Drop (mV)
   * - M8 strap
     - 10.07
   * - M7 strap
     - 10.26
   * - bank's M6 piece
     - 10.42

The V7 and V6 cuts down to the bank take 0.35 mV. The other 10.07 mV are spent in M7 to M9 on the
way from the nearest VDD_RT bump, C3 at (113.58, 123.53) um, 56.8 um away. Through a line at
x = 95 um across bank 2, 11.0 mA flow west on M8, 3.5 mA on the bank's M6 and 2.4 mA on M7, and
through a line at y = 145 um across the west 42 um of the bank, 6.7 mA flow north on M7 and 5.0 mA
on M9.

M8 and M9 cannot carry more. The kit's deck asks for 1 um between M8 or M9 edges beside any edge
of 1 um or more (M8.S.8, M9.S.8) and allows at most 2 um of width (M8.W.5, M9.W.5), so long straps
cover at most two thirds of the layer, as the 2 um straps at 1 um do now. M7 over the banks is
already the widest strap at the least spacing. The lever is the distance from the bumps.

The bump map
------------

The map had seven columns counted from the core's west edge, at 13.58 um and on at 50 um, two
over the top's column. The first column over the banks stood at 113.58 um, 42 um east of their west
ends, and with the nets checkered every second row of it is VSS, so the west ends of banks 1 and 2
were 57 um from any VDD_RT bump. Counted back from the core's east edge instead, the seven columns
stand at 32.34 um and on at 50 um, and the last pad ends at the core's edge. One column then falls
over the top's column and six over the banks, the first at 82.34 um, 11 um from their west ends.

Each candidate map was tried by the same drop analysis on the same network, with only the feed
points changed, at release-1.0's power (scratch runs, not kept). A column's nets are given from
row A in the south to row E (D for VDD, R for VDD_RT, S for VSS):

.. list-table::
   :header-rows: 1

   * - Map
     - VDD_RT
     - VSS
     - VDD
   * - release-1.0: from the west edge, checkered
     - 1.65%
     - 1.51%
     - 1.24%
   * - from the west edge, first bank column SRSRS
     - 3.24%
     - 1.38%
     - 
   * - from the west edge, first bank column RRRRR, second SSSSS
     - 1.45%
     - 2.36%
     - 
   * - from the west edge, first bank column RRRRR
     - 1.06%
     - 2.68%
     - 
   * - from the west edge, bank columns RRRRR and SSSSS in turn
     - 1.36%
     - 2.63%
     - 
   * - first column at 26 um, top DSDSD, banks checkered from R
     - 1.33%
     - 1.38%
     - 1.68%
   * - from the east edge, top DSDSD, banks checkered from S
     - 1.78%
     - 1.23%
     - 1.44%
   * - from the east edge, top DSDSD, banks checkered from R (chosen)
     - 1.35%
     - 1.43%
     - 1.44%

Columns given whole to one net help it and starve the other, and the checkered maps from the west
edge all leave the west ends far from one net. Counted from the east edge and checkered from
VDD_RT at row A, three VDD_RT bumps stand beside the west ends of the banks and VSS keeps its
margin. VDD keeps three of its five bumps, since the top's column now holds three VDD and two VSS
bumps, and stays 0.26% within its limit.

The grid builder leaves out the first M9 strap of the pairs over the banks, whichever net it
carries (scratch runs of the grid step with the nets swapped and the pairs moved by 0.5 um). No
pad reached it before. The new first bank column's pad covers it, so ``scripts/bump_map.py`` no
longer counts it, and the flow's own check found every one of the 1,875 feed points on an M9 strap
of its net.

Result
------

``scripts/bump_map.py`` writes the new map and feed points (commit 1ed42cd). The grid, the M9
straps and every other layout input are unchanged, and ``make final-top`` rebuilt a final DEF equal
byte for byte to release-1.0's. The drops on the new peak window, by sign-off and by the probe, are
in peak-window-01.
