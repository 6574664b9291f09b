eco-01: release 1.1 ECO on the routed top of commit 8210311
=============================================================

The ERRCOUNT change (eco/rtl.patch) was made by ``make eco-top`` on the released top of commit 8210311
(top-signoff-10), with the ECO scripts of commit 2bac63b, and judged by
``signoff run signoff/nfc_top_eco.toml --only frozen,placement,routing,antenna,goals,slack,clocks,electrical
-j 6 --out build/signoff/eco_l1`` and ``--only equiv`` (``build/signoff/eco_equiv``). The patched
bench, mutants and coverage were run on the patched RTL (``--only lock,design,bench`` and
``--only mutants,coverage``).

The ECO
-------

::

    registers added: 32
    gates added: 393 (378 from the patched cones, 15 by repair)
    cells removed: 146
    nets rerouted by this script: 645
    antenna violations: 0
    timing misses before repair: 0, after the route: 0

The comparison of the two synthesized netlists found 73 changed registers besides the 32 new ones:
``core_rdata`` (32), ``hold_wdata`` (32), ``hold_index`` (3), ``hold_write``, ``pending``,
``pready``, ``pslverr``, ``request`` and ``wait_for_idle``. Random simulation alone found 32 of the 73,
since the new address decode differs only when about 14 inputs take exact values. The flops went on
five leaves of 25 to 30 registers, whose latency rose by 2.6 to 5.8 ps and whose worst clock-pin slew
at the slow corner was 48.0 ps. They were stitched into chain 0 ahead of ``u_apb.scratch[0]``.

A first version packed the new cells tight. Their routes pushed 278 untouched nets aside in the
detailed route and sign-off counted 1,055 nets rerouted against the goal of 900. With eight free sites
of padding on each side while they are legalized, and every untouched net routed ahead of the
touched ones, 7 untouched nets changed.

Sign-off
--------

::

    PASS  frozen       6 of 6 (ports, pins, pin order, outline, placement: 0 changes
                       besides the 146 listed removed cells)
    PASS  placement, routing (0 violations), electrical (19 of 19), clocks (24 of 24; clock slew 30.7 ps)
    PASS  equiv        6 of 6 (the ECO'd netlist against the patched RTL's synthesis)
    FAIL  slack        setup/func/SS: -2.8 ps, fill3_data[29] to u_bank3/fill_data[29], 2 endpoints
    FAIL  goals        die_area_um2 86,625 (at most 78,000); cells_added 425 (at most 600) and
                       nets_rerouted 798 (at most 900) pass
    SIGNOFF FAIL nfc_top_eco (not signed off): 5 passed; failed: slack, goals

The setup miss is the released top's (-4.1 ps on the same path in top-signoff-10). The ECO touches no
net of that path. The input budget counts from the mean clock arrival at the port registers, which
the loaded leaves can shift, and the 1.3 ps by which the figure moved was not traced further. The goals check also reports
the bench figures as errors, because ``bench`` was not among the checks run. On the patched RTL the
bench passed 16 of 16, mutants 28 of 30 and 17 of 20 (no mutant fell in the new logic), coverage
3 of 3, and the unpatched bench 16 of 16.

Before and after, the ECO'd top against top-signoff-10:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-10
     - eco-01
   * - setup, func SS / TT / FF (ps)
     - -4.1 / +152.8 / +232.8
     - -2.8 / +151.1 / +232.7
   * - hold, func SS / TT / FF (ps)
     - +27.2 / +15.4 / +10.3
     - +27.2 / +15.4 / +10.3
   * - setup, shift SS (ps)
     - +469.4
     - +398.2 (``hold_index`` to ``core_rdata``)
   * - TNS, func SS (ps)
     - -5.6
     - -3.1
   * - clock slew at TT (ps)
     - 28.6
     - 30.7

Not run on this ECO: DRC, LVS, IR, power, gatesim and the project's own checks (scan shift through
the lengthened chain, banks off, BIST, flat timing and clock tree). The GDS was not merged again after
the last ECO run.

On the top of commit 8971ed1
----------------------------

The top's tree now has clusters of 30 registers, and every leaf beside the APB block is full, so the
nearest leaf with room lay 26 to 106 um away and the ECO stopped at its own check with 127 ps of clock
slew. The ECO now gives the new flops two leaves of their own, copies of the nearest leaf buffer fed
from its input (commit 4c7e146). Their slew is 39.5 and 34.3 ps, but the released leaf beside the
first goes from 62.5 to 66.0 ps at the slow corner, and the ECO stops there. That leaf was over 60 ps
at the slow corner before the ECO. This stands in the pending list as ``eco-leaf-slew``.
