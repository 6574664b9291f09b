top-route-04: two bump columns over the column, a denser column grid, and repair margins
======================================================================================

Two top layouts were built in scratch folders after top-signoff-03, each on the bank of the same
folder (bank-signoff-04), and judged with ``signoff run --only slack,electrical,ir`` and the flat
checks at SS (``make check-clock-tree check-flat-timing`` with ``CLOCK_CORNERS=SS``,
``FLAT_CORNERS=SS`` and ``FLAT_MODES=func``).

- v20: the bank with its outputs held to 150 ps, the routed repair at the end of detailed routing,
  repair aimed at 20 ps of setup (``SETUP_SLACK_MARGIN``), and a bump map with as many columns over the
  top's column as fit at the 50 um pitch: two, at x = 10.64 and 60.64 um, in place of one at 35.64 um.
- v22: as v20, with repair aimed at 40 ps, M5 and M6 pairs in the column every 5.4 um in place of
  10.8 um, and M5 straps 0.216 um wide in place of 0.12 um.

::

    v20   PASS  electrical   19 of 19 items passed
          FAIL  slack        62 of 63 items passed
                fail setup/func/SS: -0.041117 ns (at least 0), fill1_beat to u_bank1/fill_beat; 16 of 11823 endpoints miss
          FAIL  ir           1 of 3 items passed
                fail drop/VDD: 2.2398 % (at most 1.6), 14.1 mV at u_xbar.u_line_beat0.u_macro (42.707, 27.792)
                fail drop/VSS: 1.68 % (at most 1.6), 10.6 mV at u_xbar.u_line_beat1.u_macro (42.707, 235.584)
    v22   PASS  electrical   19 of 19 items passed
          FAIL  slack        62 of 63 items passed
                fail setup/func/SS: -0.023863 ns (at least 0), miss2_ready to u_bank2/miss_ready; 3 of 11823 endpoints miss
          PASS  ir           3 of 3 items passed
                drop/VDD 1.4457 %, drop/VSS 1.0365 %, drop/VDD_RT 0 %

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-03
     - v20
     - v22
   * - Setup, func SS, sign-off (ps)
     - -45.4 (3 endpoints)
     - -41.1 (16)
     - -23.9 (3)
   * - Output pins over the slew limit
     - 40
     - none
     - none
   * - Static drop VDD / VSS
     - 2.09% / 2.18%
     - 2.24% / 1.68%
     - 1.45% / 1.04%
   * - Flat setup, func SS (ps)
     - -42.6
     - -14.6
     - -47.4
   * - Flat insertion delay / skew, SS (ps)
     - 539.1 / 103.0
     - 568.0 / 81.4
     - 595.9 / 91.6

IR drop. With one bump column the VDD bumps stood 100 um apart over the column, and the west half of the
column and both line-buffer macros were furthest from them. Two columns put five VDD and five VSS bumps
over it, which helped VSS but moved the bumps off the macros' centres, so VDD got worse at the macros.
Each macro draws its 3 mW through the few places where a VDD M5 strap crosses a VDD M6 strap above it, at
11.8 ohm a cut, and the 0.12 um M5 straps themselves had 3.9 ohm a micron. Twice the pairs on M5 and M6,
with M5 at 0.216 um, gave four times the crossings and half the strap resistance, and both nets passed.
VDD_RT carried no current in these runs, so its 0% only says that the straps are connected. The run of
the final layout, whose bank run had passed on the same GDS, counted each bank's own power at the top
(top-signoff-05), and VDD_RT and VSS then missed by far; this pass of the grid covers the column only.

Setup. The remaining misses are the banks' miss and fill inputs. The top counts their 610 ps outside the
die from its own registers' mean arrival with the late derate, about 584 ps, and each bank captures them
through its view from its clock pin with the early derate, so 5% of the roughly 560 ps insertion delay
is lost on each side, while the top's own part of these paths is only the hold gate (45 ps). Which bank
misses follows the tree of the run. The top now delays the clock pin of any bank whose functional inputs
have less than 25 ps of setup after the tree is built, as far as its outputs allow, and repair takes the
rest from the crossbar's side of the outputs.

Flat timing. Flat timing counts the same budgets from the mean of all registers, banks included, so the
same ports fail there in the other direction when a bank is clocked late against that mean: in v22 the
miss outputs of banks 0 and 1 (-47.4 ps), whose registers reached 510 to 577 ps against the top's 509
to 596 ps. The two views of these ports can only both pass with every bank close to the top's mean and
the bank's own port paths faster than their budgets.

Clock tree. The top's registers alone spread over 87 ps in v22, and the latest (the crossbar's return
mask behind its row clock gates) reached 595.9 ps against the 595 ps limit.

Not run on these layouts: every other sign-off check, and the flat checks at TT and FF.
