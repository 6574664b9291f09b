top-signoff-05: the final top layout, all checks but the three-hour ones
========================================================================

The top of top-route-06 (commit ebb41f6) was judged by ``signoff run signoff/nfc_top.toml --only``
with every check except ``bench``, ``coverage`` and ``mutants`` (RTL and bench unchanged since
top-signoff-04, which passed them), ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` (about three
hours at the top in top-signoff-04, more than was left) and ``record``. The run started while the bank's
run, which empties its folder, was under way, so ``power`` and ``ir`` found no bank report and stopped
with an error; they were run again, with ``levels``, ``slack`` and ``electrical``, once bank-signoff-05
had passed, with the pending list of commit aa10b7c (separate ``--out`` folders).

::

    PASS  placement, size, structure, design, grid, crossings, equiv, parasitics, rtl, corners, lvs,
          routing, macros, gatesim
    FAIL  drc          3 of 4 items passed, 3038 s
            fail rule/M4.W.3: 4075 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (156.76, 210.77) in nfc_top ...
    PASS  slack        63 of 63 items passed, 508 s
    OPEN  electrical   10 of 19 items passed, 507 s
            fail slew/func/SS: 2 pins over; worst load_slew5885/A 0.3433 ns (at most 0.32), rebuffer4363/A 0.3402 ns (at most 0.32)
    FAIL  ir           1 of 3 items passed, 806 s
            fail drop/VDD_RT: 5.0981 % (at most 1.6), 32.1 mV at u_bank2 (210.792, 164.502)
            fail drop/VSS: 6.4821 % (at most 1.6), 40.8 mV at u_bank3 (210.792, 229.59)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  power        4 of 4 items passed, 419 s        (323.6 mW)

The first run's slack check failed only on the pending row of the old setup miss ("nothing fails under
the pending row"), and its ``goals`` check had no bench figures, since the bench was left out.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +4.0 / +143.3 / +216.3
     - +20.5 / +13.6 / +6.9
   * - iso
     - +32.6 / +248.0 / +319.3
     - +20.5 / +13.6 / +6.9
   * - shift
     - +510.5 / +712.4 / +824.1
     - +20.5 / +13.6 / +6.9

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-04
     - top-signoff-05
   * - Setup, worst (ps)
     - -45.4
     - +4.0
   * - Hold, worst (ps)
     - +8.1
     - +6.9
   * - Pins over the slew limit
     - 40 (bank beat pins)
     - 2 (east strip)
   * - Static drop VDD / VDD_RT / VSS
     - 2.09% / 0% / 2.18% (no bank current)
     - 1.45% / 5.10% / 6.48% (banks' 74.5 mW each)
   * - Power
     - 25.2 mW (top only)
     - 323.6 mW (top and four banks)
   * - DRC, judged markers
     - 21,141 (M4.W.3, M5.AUX.3)
     - 4,075 (M4.W.3)
   * - Levels
     - fail (bank GDS not judged)
     - pass

Setup and hold. Every mode and corner meets setup and hold; the fill inputs, which missed in every
earlier top but the scratch layout v24, now meet with the bank clock skew step of top-route-05 and the routed repair.

DRC. M5.AUX.3 is gone with the bank's via cells renamed. The M4.W.3 markers are all 0.096 um edges at
the sides of the bank's M5 straps, on the M4 pads where the bank's M5-to-M4 vias land on a data macro's
rail. The bank's own run draws the macros' LEF pins, the pads then lie inside the rails, and it passes
DRC on the same GDS; at the top the macros inside the bank's GDS get no pins drawn, and each pad stands
alone. This is listed as a ``tool:`` row, and the bank's run stands in for the rule.

IR drop. This is the first top run that counted the banks' power: about 470 mA from VDD_RT and as much
into VSS over the banks. The drop is worst at the banks, between the bumps of their net, which stand
70 um apart on the checkered 50 um grid, and the M7 to M9 straps over the banks also carry the third
net. The grid over the banks needs to be reworked for this current; that was not started.

Slew. Two nets in the 4.32 um east strip, one of them into a scan input, are 20 and 23 ps over the
limit; the routed repair had reported no pin over it on the router's own extraction.

Not run on this layout: ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` (top-signoff-04 passed them
on the previous layout, whose constraints are the same), and ``bench``, ``coverage`` and ``mutants``.
