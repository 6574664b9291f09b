top-signoff-12: the APB crossing's repair, ERRCOUNT in the RTL and a faster clock tree
=======================================================================================

Commit 5588d75: the top's RTL with ERRCOUNT and the repaired APB crossing, the top's clock tree of
top-clock-01, and the bank's layout of 8971ed1 unchanged. Both levels were built from an empty
build folder. ``signoff run`` ran on the bank (bank-signoff-16) and then on the top with
``--record`` (top-signoff-12), and the project's own checks ran on the same layouts.

APB crossing
------------

Three faults were mended in ``nfc_apb``: a write cut by a core reset of a few ``clk`` cycles took
effect after the reset, the APB side read the asynchronous fall of ``core_up`` in several flops,
and (found in review of the first fixes) a request raised from the APB side's late view of the core
reset, a read completed just after a reset began, and a second short reset right after a release
each let an access misbehave. The review table's rows A1 to A7 give each case and fix. The repaired
RTL passed three rounds of scratch sweeps, the last with 72,200 trials and no fault. The bench's
new sweeps in ``test=core_reset`` fail on the RTL before the repair::

    BENCH FAIL ... SCRATCH write cut 0.125 ns into its access phase by a reset of 2 clk cycles,
    SCRATCH after the bring-up: read of 014 gave 5a5a0006, expected 00000000

and the double-reset sweep fails at the fifth ``pclk`` edge on the RTL that takes up an access
after one cycle of the view high. The four-state banks-off run first failed on these layouts'
predecessor (the view and the read data unknown at the release of the power-up reset) and passed
after the change of 5588d75.

Sign-off
--------

::

    SIGNOFF PASS nfc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  slack        63 of 63 items passed
      setup/func/SS: 0.031835 ns (at least 0), fill1_beat to u_bank1/fill_beat
      hold/func/FF: 0.0103 ns (at least 0), u_xbar.ret_mask[50]$_SDFF_PP0_/QN to u_xbar.ret_mask[57]$_SDFF_PP0_/SI
    PASS  ir           drop/VDD 0.81571 %, drop/VDD_RT 0.1919 %, drop/VSS 0.90905 % (at most 1.7)
    PASS  clocks       slew/func/TT: 42.203 ps (at most 60)
    OPEN  goals        fail die_area_um2: 86625 (at most 78000)
    SIGNOFF OPEN nfc_top (not signed off): 28 passed; open: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-11 (8971ed1)
     - top-signoff-12 (5588d75)
   * - top setup, func SS
     - -9.7 ps
     - +31.8 ps
   * - top hold, FF
     - +10.2 ps
     - +10.3 ps
   * - flat setup SS / hold FF
     - +3.3 / +8.9 ps
     - +40.1 / +9.5 ps
   * - flat insertion delay, SS, with the derates
     - 633.0 ps
     - 552.8 ps
   * - flat skew, SS, with the derates
     - 97.2 ps
     - 76.6 ps
   * - clock-pin slew, TT
     - 47.7 ps
     - 42.2 ps
   * - whole block power, SS
     - 327.1 mW
     - 327.1 mW
   * - probe drop VDD_RT / VSS / VDD
     - 1.186 / 1.342 / 0.896%
     - 1.186 / 1.286 / 0.816% (top-ir-probe-07)
   * - top cells at the start of placement
     - 27,711
     - 28,000

Own checks on these layouts: ``make netsim`` (scan shift through every chain, controls after reset,
banks off in the workload and sleep runs, BIST on all 50 macros) PASS; ``make check-clock-tree``
PASS; ``make check-flat-timing`` PASS; ``make check-slvt`` PASS (15.0%); ``make
signoff-sources-check`` PASS; ``make check-utilization`` FAIL on the top's 25.5% against 50%, which
stays pending. ``make handoff handoff-check`` passed (handoff-06). The bench at ``IN_FLIGHT`` 64 passed
16 of 16 on RTL (bench-03, commit 5d6f03a).

Not run: ``make signoff`` from a clean checkout as one command; each of its steps ran here from an
empty build folder.
