top-route-01: the first routed top and the first flat checks
============================================================

The top was taken from placement to GDS against the views of the routed bank of bank-route-01 (RTL of
commit 0c123cf). The clock tree starts at the SW corner and is balanced against the banks' own insertion
delay, which their timing views carry (211 to 260 ps at the slow corner). The router finished with no
violation, after an early overflow of 138 tracks.

The tree builder reported a latency of 211.8 to 525.3 ps. That range mixes the slow and the fast
corner; with the slow corner alone the flat arrival ran from 364.6 ps (a bank's registers through its
view) to 476.7 ps (top registers), 112 ps apart with the early and late derates.

The project's own flat checks ran on this layout and on the routed bank, linked with each bank copy's
parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - flat setup, func, SS
     - -62.0 ps (TNS -4.383 ns), ``u_pwr.iso[3]`` to ``miss3_addr[20]``
     - 0
   * - flat setup, iso, SS
     - -38.1 ps, inside ``u_xbar``
     - 0
   * - flat hold, FF
     - -8.2 ps, ``req0_slot[0]`` to ``u_steer.tail_slot[0]``
     - 0
   * - insertion delay, SS / TT / FF
     - 547.9 / 402.5 / 321.5 ps
     - 595 ps
   * - skew over all sinks, SS / TT / FF
     - 105.9 / 80.3 / 64.2 ps
     - 100 ps
   * - utilization at the start of placement, bank / top
     - 53.0% / 24.9%
     - 53% / 50%
   * - SLVT share, bank / top / whole
     - 12.6% / 8.8% / 11.9%
     - 35%

The setup miss ran from the sequencer's isolation register in the column across the die to the clamp
of a miss port in the east strip. The miss and fill gates now take copies of the isolation and hold
registers (commit 7f7c221), which the placer puts beside them.

Sign-off of this layout was stopped after its function, layout and crossing checks, because the RTL
had moved on. It showed three classes to mend:

- ``crossings``: 322 crossings with no entry. The synchronisers, the two resets and the APB crossing's
  held data are now listed with their scheme.
- ``equiv`` and ``rtl``: bank 0's ``scan_in`` differed from the synthesized netlist, because the top's
  chains end there once stitched. The chains now reach the banks only with ``test_mode`` at 1.
- ``lvs``: the bank cell in the top's GDS differed from the bank's GDS, because the bank had been built
  again after the top merged it. The top now takes its views and GDS from one bank build.
