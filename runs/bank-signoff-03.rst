bank-signoff-03: the bank with wider M5 straps
==============================================

The full sign-off of the bank (``signoff run signoff/nfc_bank.toml --record``) ran on the layout of
commit 301557a, with M5 straps of 0.216 um. The static drop now passes on both nets, and two checks
that had passed on bank-signoff-02 failed by small margins:

::

    PASS  ir           2 of 2 items passed, 2100 s
    FAIL  slack        53 of 54 items passed, 884 s
            fail setup/func/SS: -0.005928 ns (at least 0), grant_port[1] to u_return.port_ready[0]$_SDFF_PP0_/D; 4 of 11564 endpoints miss, by 0.01588 ns in all
    FAIL  clocks       12 of 15 items passed, 2202 s
            fail slew/func/TT: 78.547 ps (at most 60), u_return.u_beat_data.beat_data[61]$_SDFFE_PP0P_/CLK; 54 of 4868 pins over
    SIGNOFF FAIL nfc_bank (not signed off): 25 passed; failed: slack, clocks

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-signoff-02
     - bank-signoff-03
   * - Static drop, VDD_RT / VSS
     - 0.802% / under 0.8%
     - 0.52% / 0.52% (scratch run of the same layout)
   * - Setup slack, worst (ps)
     - +6.6
     - -5.9
   * - Clock pin slew at TT, worst (ps)
     - under 60
     - 78.5
   * - Line / branch coverage
     - 99.7% / 99.7%
     - 100% / 100%

Setup. The wider straps took about 7% of M5's tracks, and the four endpoints behind ``grant_port[1]``
lost 12 ps. A repair on parasitics extracted from the routed wires, which reroutes only the nets it
changes, was tried on the same layout in a scratch run: its first round reached +5.7 ps setup and +9.3 ps
hold by the router's own extraction, with no router violation. It now ends routing at both levels
(``tools/route_repair.tcl``, bank-signoff-04).

Clock slew. The 54 pins are the beat data register's flops, which are placed in the region over the first
pin channel. The placer keeps cells that join no group out of a region, so the tree's leaf buffers for
those flops stood beyond the data macros, more than 30 um away. Moving a leaf buffer whose registers all
belong to one group into that group was tried next, and bank-signoff-04 gives what replaced it.

Both fixes were made after this run, so its figures stand for commit 301557a.
