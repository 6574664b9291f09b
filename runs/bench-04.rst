bench-04: APB transfer bounds in the testbench
==============================================

Commits 918a595 and 928af63 change the testbench and no RTL or layout. The bench had held every
core-domain access and every unmapped access to 12 ``pclk`` cycles from its setup cycle, and the ID
read after an APB reset had no length check, so the bounds of *Cirebon-NFC ports and registers*
(APB, First cycle after a reset) were not checked where they are stated.

Change
------

A transfer monitor on the APB bus now judges every transfer of every run, including the release
trains and the hand-driven accesses. It counts access cycles from the ``pclk`` edge that ends the
setup cycle to the edge at which ``pready`` is seen, and classes each transfer when its setup
cycle ends:

.. list-table::
   :header-rows: 1

   * - Case
     - Bound (access cycles)
     - Longest seen on the RTL
   * - ID access
     - 1, no ``pslverr``
     - 1
   * - unmapped or unaligned offset
     - 1, ``pslverr``
     - 1
   * - core-domain access while the slave's view shows the core reset
     - 1, ``pslverr``
     - 1
   * - core-domain access with the crossing idle
     - 8
     - 4
   * - core-domain access whose setup cycle ends within four cycles of the last completion
     - 12
     - 5
   * - setup cycle in the first five cycles after ``presetn`` rises, core-domain access
     - 9
     - 9
   * - same window, ID (five wait states)
     - 6
     - 6

``apb_complete`` and the release trains fail when the monitor has not judged the transfer that
they completed. ``test=apb_reset`` gains reads of ID and SCRATCH with their setup cycle in each of
the first seven cycles after a four-cycle APB reset (ID took 6 5 4 3 2 1 1 access cycles, SCRATCH 9
8 7 6 5 4 4, as the documents give), and nine transfers with no idle cycle between them, which
check the data that each read returns. The old length limit allowed 11 access cycles where the
specification allows 12, and now allows 12.

Results
-------

::

    fn_bank  PASS  bench  15 of 15 items passed; coverage 100 % / 100 %; mutants 29 of 30, 14 of 20
    fn_top   PASS  bench  16 of 16 items passed; coverage 99.695 % / 99.654 %; mutants 28 of 30, 16 of 20
    IN_FLIGHT 64 (scratch copy with the parameter changed): PASS  bench  16 of 16 items passed

Every new or tightened check failed on a scratch copy of ``nfc_apb.sv`` with one planted fault:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - First message
   * - five more wait states on every crossing access
     - ``core-domain access with the crossing idle: 9 access cycles, bound 8``
   * - nine more wait states when the setup cycle ends soon after a completion
     - ``core-domain access following another: 13 access cycles, bound 12``
   * - one more cycle on the first crossing access after ``presetn``
     - ``core-domain access in the first five cycles after an APB reset: 10 access cycles, bound 9``
   * - take-up one cycle later after ``presetn``
     - ``access answered at once, in the first five cycles after an APB reset: 7 access cycles, bound 6``
   * - one wait state on ID
     - ``ID access: 2 access cycles, bound 1``
   * - one wait state on an unmapped offset
     - ``unmapped or unaligned access: 2 access cycles, bound 1``
   * - one wait state on the refusal while the view shows the reset
     - ``core-domain access while the slave's view shows the core reset: 2 access cycles, bound 1``
   * - a monitor that opens no transfer (bench fault)
     - ``the transfer monitor judged 0 transfers``
   * - write data lost for a transfer that finds the acknowledge high
     - ``back-to-back read 4 of SCRATCH gave 00000000, expected 02468ace``

The four checks of the cut-access sweeps that had not been seen to fail now have:

.. list-table::
   :header-rows: 1

   * - Check
     - Planted fault
     - First message
   * - a reset that falls in the setup cycle ends the access with ``pslverr``
     - the slave keeps a pending access when its view shows the reset
     - ``SCRATCH write cut -1.375 ns into its access phase ...: completed without pslverr``
   * - STATUS shows no BIST after a cut CTRL write
     - BIST_RUN kept in a flop with no reset and issued two cycles into ON
     - ``CTRL write cut 2.625 ns ..., STATUS after the bring-up: read of 008 gave 0000042f``
   * - a cut read that completes returns the data of before the reset
     - the held read data cleared by ``rst_n``
     - ``STATUS read cut 10.625 ns ...: completed without pslverr with data 00000000``
   * - accesses before a release end with ``pslverr`` in their first access cycle
     - one wait state on the refusal
     - ``... pslverr 1 after 3 pclk cycles with the core in reset``

The BIST fault is artificial: a slave that serves the held request just after the reset is not
seen, because a BIST_RUN write outside ON is ignored (pending list).

The wait for an idle crossing
-----------------------------

The top's mutant that clears ``wait_for_idle`` without waiting for the acknowledge survives, with
and without these changes. At the signed-off clocks the acknowledge falls within one ``pclk``
cycle of the request, so the back-to-back transfers wait exactly one cycle (longest following
access 5). Scratch runs of ``test=apb_reset`` at ``clk`` periods of 2 and 3 ns waited one cycle
too, and the sign-off bench takes no run at another period (``fail clock/clk: period_ns is
1.111; the runs applied 2.0, 3.0 ns``). A slave that never waits for the acknowledge also passed
``test=apb_reset``. The mutant stays in the pending list as ``mutant-equivalent-wait_for_idle``.

The bench on the final netlists of top-signoff-13, with this testbench, passed at both levels
(``signoff run --only gatesim`` on 928af63: ``PASS  gatesim  24 of 24 items passed`` for the bank
and for the top).

Not run: the whole sign-off of either level on these commits. The layouts are those of
top-signoff-13.
