bank-signoff-04: repair on the routed bank, output transitions and the channel's clock leaves
=========================================================================================

Three changes followed bank-signoff-03 and top-signoff-03, and three bank layouts were built with them
in scratch folders and judged with ``signoff run --only slack,electrical,clocks``. Neither layout was
committed as such; the run names below are those folders.

- A repair on the routed layout ends detailed routing (``tools/route_repair.tcl``). It extracts the
  routed wires, repairs setup and hold and routes only the nets that it changed.
- The bank's outputs are held to a 150 ps transition (``set_max_transition`` in the bank's
  constraints), so that the top's own wire on each pin leaves room under the 320 ps limit there. The
  beat pins had reached 357 ps at the top, driven from the first pin channel over 159 um of the bank's
  wire by a BUFx5 that sat beside the beat register.
- After the tree is built, leaf buffers that drive only flops of a placement region join its group.

The second layout (v21) also aims the bank's repairs at 20 ps of setup (``SETUP_SLACK_MARGIN``) and lets
the routed repair take any gain and move the clocks of late registers. The third (v24) gives the channel
flops' clock leaves a buffer inside the region, as described below.

::

    v20   PASS  electrical   19 of 19 items passed
          FAIL  slack        53 of 54 items passed
                fail setup/func/SS: -0.011861 ns (at least 0), grant_port[1] to u_return.port_ready[2]$_SDFF_PP0_/D; 10 of 11564 endpoints miss
          PASS  clocks       15 of 15 items passed
    v21   PASS  electrical   19 of 19 items passed
          PASS  slack        54 of 54 items passed
          FAIL  clocks       12 of 15 items passed
                fail slew/func/TT: 67.935 ps (at most 60), u_return.u_beat_data.beat_data[127]$_SDFFE_PP0P_/CLK; 47 of 4868 pins over
    v24   PASS  electrical   19 of 19 items passed
          PASS  slack        54 of 54 items passed
          PASS  clocks       15 of 15 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-signoff-03
     - v20
     - v21
     - v24
   * - Setup, func SS (ps)
     - -5.9
     - -11.9
     - +7.2
     - +8.9
   * - Hold, worst (ps)
     - +8.9
     - +8.7
     - +7.1
     - +9.7
   * - Router's slack after the routed repair (ps)
     - no repair
     - -11.4
     - +10.7
     - +10.8
   * - Clock pin slew at TT (ps)
     - 78.5 on 54 pins
     - met
     - 67.9 on 47 pins
     - met (56.9 in a session of its own)
   * - Leaf buffers moved into or added in a region
     - none
     - 1 moved
     - 3 moved
     - 6 added
   * - Output pins over their limit
     - none (limit 320 ps)
     - none (limit 150 ps)
     - none (limit 150 ps)
     - none (limit 150 ps)

Setup. The misses are input paths from ``grant_port`` into ``port_ready``, whose flops are clocked 46 ps
before the mean arrival from which the input budget counts. In v20 the routed repair gave up after one
round for too little gain. With the repair aimed at 20 ps from the clock tree on, the tree step left
+2.7 ps, global routing -15.3 ps and the routed repair +10.7 ps by the router's own extraction, and
sign-off then read +7.2 ps.

Clock slew. Moving whole leaf buffers into the channel regions depends on how the tree happens to
cluster the flops: one moved buffer in v20 met the limit, three in v21 did not, because most leaves there
also reach a few flops outside the channel. A rule that moved a leaf with half of its flops in a group
moved five buffers and left the channel so crowded that detailed routing still had 260 violations after
16 iterations, and that run was stopped. The flow now gives each such leaf a second buffer of the same
size inside the group, placed among the group's flops, which drives them alone. In v24 six leaves got
one, routing ended with no violation, and the clock slew check passed.

Not run on these layouts: every check but the three named. The IR drop, DRC, LVS and function checks
stand as in bank-signoff-03 until the next full run.
