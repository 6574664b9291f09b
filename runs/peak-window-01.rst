peak-window-01: the peak window at one fill beat a cycle, and its power and drop
===============================================================================

The requirements set the drop target at 1.25 times the power of the peak workload, every bank
streaming hits while it takes fills each cycle. The peak window of ``+test=workload`` took 0.410 fill
lines per bank and cycle (bench-01), because the filled lines were read back from the ways that the
next fills wrote, and reads win over the fill buffer. This record gives the reworked window, the
power and drop on it at both levels, and what they led to.

The window
----------

Each bank now holds 26 misses before the window, in ways 2 and 3 of sets 0 to 12, all way-2 misses
allocated before any way-3 miss, with the way-2 lines waiting on the even return ports and the way-3
lines on the odd ones. For 100 cycles before the fills are released, hits with one waiter each fill
every bank's ready lists for all four ports, and the workload's stream of hits follows. With every
list filled, the allocator grants each bank the four ports in turn, one a line slot, so a bank reads
a filled line only in a slot whose port matches that line's way. The L1 model answers every credit
at once and picks, among the lines that it holds for the bank, one whose way the bank will not read
in the two cycles that the line is written. The check that fails a credit coming back in fewer than
four cycles is unchanged, as are the bench's other runs.

From ``signoff run signoff/nfc_top.toml --only lock,design,bench`` on the bench of commit bc6ec7e
(16 of 16 items passed; the bank's 15 of 15), the same figures at both levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - bench-01
     - This run
   * - ``bench_peak_fill_lines_per_bank_cycle``
     - 0.41
     - 0.5
   * - ``bench_peak_credit_round_trip_cycles``
     - 4.81
     - 4
   * - ``bench_peak_beats_per_port_cycle``
     - 0.872 (printed only)
     - 1
   * - window (``power_from_ns`` to ``power_to_ns``)
     - 3819.7 to 3906.5 ns, 78 cycles
     - 3808.6 to 3866.4 ns, 52 cycles

Direct runs of the same build at ``+seed=2`` and ``+seed=3`` gave the same three figures. A copy of
the bench that traced the window (not kept) showed one data read per bank and cycle and no held
write, the writes starting in the window's third cycle. The window cannot be longer: the held misses
leave six entries for hits, and with 28 held misses the four entries left did not keep every ready
list filled (0.41 to 0.50 over seeds 1 to 20).

With hits of two waiters on two ports, the same window took 0.464, 0.464 and 0.433 fill lines per
bank and cycle at seeds 1 to 3, with round trips of 4.25, 4.19 and 4.38 cycles (a copy of the bench,
not kept). At full port load no second port is free, so the second copy goes to the line buffer, and
each replay from the buffer takes a port slot from a bank. Bank 0 at seed 1, with the fill beat
(entry and beat), the data macro written (``!`` where the write is held), the one read, the granted
port and entry, and the buffer's grant:

::

    T 3456 | b0 f6.1  w2  r3 g3:15 | buf -
    T 3458 | b0 f24.1 w3  r- g-:-- | buf 2
    T 3460 | b0 f5.1  w2  r0 g1:18 | buf -
    T 3462 | b0 f14.1 w3  r- g-:-- | buf 0
    T 3464 | b0 f7.1  w2! r2 g0:2  | buf 3
    T 3465 | b0 f27.0 w2! r2 g-:-- | buf -
    T 3466 | b0 f27.1 w2  r1 g3:20 | buf 2
    T 3467 | b0 f--.- w2  r1 g-:-- | buf -

Bank 0 was due port 3 at 3464. Having lost port 0 to the buffer at 3462, it was granted port 0
instead and read entry 2 from way 2, which held the way-2 write for two cycles and left the fill port
idle at 3467. The window therefore keeps hits of one waiter: it gives the data array its peak, one
read and one write per bank and cycle, and leaves the line buffer idle. This stands in the pending
list as a weakness of the bench, with the window's reliance on the allocator's round-robin order.

Power and drop on the new window
--------------------------------

The bank's whole sign-off on commit 1ed42cd (run bank-signoff-10, ``signoff run
signoff/nfc_bank.toml -j 8 --record``) passed 27 checks and failed ``ir``:

::

    PASS  power        3 of 3 items passed, 1500 s
    FAIL  ir           1 of 2 items passed, 1548 s
            fail drop/VSS: 0.71841 % (at most 0.7), 4.53 mV at u_data.g_way[0].u_data._0521_ (131.598, 43.47)

VDD_RT dropped 0.60048% (3.78 mV at ``u_data.g_way[1].u_data._0472_``). The top's checks that the
window and the bump map touch ran on the same commit (run top-window-01, ``--only
lock,design,bench,coverage,mutants,gatesim,grid,power,ir``), all nine passing, and the probe
``make probe-ir-pieces`` ran on it (run top-ir-probe-02):

::

    PASS  power        4 of 4 items passed, 668 s
    PASS  ir           3 of 3 items passed, 898 s
            drop/VDD 1.546 % (at most 1.7), 9.74 mV at clknet_leaf_88_clk_u_bank3_links6882 (342.9, 215.73)
            drop/VDD_RT 0.24492 % (at most 1.7), 1.54 mV at u_bank0 (175.159, 31.398)
            drop/VSS 0.91222 % (at most 1.7), 5.75 mV at clkbuf_11_3__f_clk (24.462, 45.9)

and from the probe:

::

    PASS  ir           3 of 3 items passed, 939 s
            drop/VDD_RT 1.3646 % (at most 1.7), 8.6 mV at u_bank0 (132.266, 10.054)
            drop/VSS 1.4292 % (at most 1.7), 9 mV at u_bank0 (79.779, 4.334)

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - window and bump map, release layouts (bank-signoff-10, top-window-01, top-ir-probe-02)
     - bank M5 every 1.8 um, top laid out again (bank-signoff-11, top-signoff-07, top-ir-probe-03)
   * - fill lines per bank and cycle
     - 0.41
     - 0.5
     - 0.5
   * - bank power
     - 74.04 mW
     - 74.84 mW
     - 74.90 mW
   * - whole block's power (top's own)
     - 321.3 mW (25.2)
     - 324.6 mW (25.3)
     - 325.2 mW (25.6)
   * - bank drop, VDD_RT / VSS
     - 0.52% / 0.60%
     - 0.60% / 0.72% (over 0.7)
     - 0.42% / 0.47%
   * - top drop by sign-off, VDD / VDD_RT / VSS
     - 1.24% / 0.21% / 0.73%
     - 1.55% / 0.24% / 0.91%
     - 1.885% (over 1.7) / 0.25% / 0.92%
   * - top drop by the probe, VDD_RT / VSS
     - 1.65% / 1.51%
     - 1.36% / 1.43%
     - 1.37% / 1.43%
   * - sums of both levels at 1.25 times, VDD_RT / VSS / VDD
     - 2.71% / 2.64% / 1.55%
     - 2.45% / 2.69% / 1.93%
     - 2.24% / 2.38% / 2.36%

The sums take the probe's figures for the top and add nothing to VDD, which only the top carries.

The power rose by 0.8 mW a bank, but the bank's drop on VSS rose from 0.60% to 0.72%. The
drop's map from the run's ``ir/VSS.voltage.csv`` puts it in one place, the 12 um channel between
data macros 0 and 1 (x = 130.3 to 142.3 um), from y = 35 to 48 um, at 3.9 to 4.5 mV. The channel
between macros 2 and 3 stands at 1.4 mV, and the rest of the bank below 3.1 mV. The channel between
macros 0 and 1 holds their read and write logic and the beat multiplexer of the return path, and in
this window ways 0 and 1 give every hit's two reads while ways 2 and 3 only take the fills. The
channel's cells draw from M2 rails through the M5 straps, 2.7 um apart, and over the data row M6 has
only the pair across its middle.

The top's VDD moved to the east strip, at the clamps of bank 3's miss and fill ports. The strip
takes VDD over one M8 strap in seven from the column, whose VDD bumps now lie in one column at
32.3 um instead of two (top-grid-02). It keeps 0.15% of margin under its limit.

The bank's grid
---------------

The bank's grid was rebuilt on a copy of bank-signoff-10's layout with each candidate change, and the
same drop analysis ran on it with the same power per instance, fed at every M6 pin shape (scratch
runs, not kept; the copies keep the old signal wires):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD_RT
     - VSS
   * - as built: M5 pairs every 2.7 um, one M6 pair over the data row
     - 0.60%
     - 0.72%
   * - two more M6 pairs over the data row, at its quarters
     - 0.52%
     - 0.50%
   * - M5 pairs every 1.8 um
     - 0.39%
     - 0.43%
   * - M5 pairs every 1.35 um
     - 0.32%
     - 0.33%

The copy as built gave the sign-off figures again. More M5 lowers the drop most, since it shortens
the rails and adds the cuts down to them across the whole channel, where more M6 over the row only
shortens the way along M5 and takes tracks from the read and fill buses. A pitch of 1.8 um takes 24%
of M5, against 16% before, and leaves the bank's share half of its drop budget.

The bank's grid therefore takes M5 pairs every 1.8 um (commit fb1eef7). The bank was laid out again
from its floorplan, and its whole sign-off (run bank-signoff-11, ``signoff run signoff/nfc_bank.toml
-j 8 --record``) passed:

::

    PASS  ir           2 of 2 items passed
            pass drop/VDD_RT: 0.4219 % (at most 0.7), 2.66 mV at clknet_leaf_64_clk_channel_08884 (135.648, 43.74)
            pass drop/VSS: 0.47206 % (at most 0.7), 2.97 mV at u_return.u_beat_data._0655_ (131.517, 44.55)
    SIGNOFF PASS nfc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bank's worst setup slack moved from +53.8 to +37.7 ps (func, SS, ``lane1_valid`` into the
in-flight table) and its worst hold from +4.3 to +6.5 ps (FF). Global routing crowded more: 3,843
gcell edges over their adjusted capacity against 1,555, with no edge short of free tracks, and
detailed routing ended with no violation. Its power is 74.90 mW.

The top was laid out again on the new bank views. The router's own figure after routing fell from
+15.3 to -0.9 ps. Sign-off's ``slack`` check alone on it (run top-slack-01) passed all 63 items with
+2.7 ps at func, SS, from ``fill2_beat`` into ``u_bank2/fill_beat``, the fill input whose path inside
the bank lengthened, against +21.4 ps in release-1.0. The project's flat timing on the same layouts
(``make check-flat-timing``) gave +23.1 ps of setup at SS and +7.9 ps of hold at FF, against +19.3
and +7.6 ps.

Worst slack in ps on the current layouts, TNS 0 in every mode and corner:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - bank, func (bank-signoff-11)
     - +37.7 / +113.5 / +154.8
     - +12.5 / +8.9 / +6.5
   * - bank, iso
     - +66.6 / +183.5 / +235.1
     - +12.5 / +8.9 / +6.5
   * - bank, shift
     - +6,730 / +6,806.7 / +6,848.3
     - +12.5 / +8.9 / +6.5
   * - top, func (top-signoff-07)
     - +2.7 / +146.8 / +208.6
     - +27.7 / +15.9 / +10.3
   * - top, iso
     - +75.7 / +254.2 / +349.3
     - +27.7 / +15.9 / +10.3
   * - top, shift
     - +584.5 / +756.8 / +851.1
     - +27.7 / +15.9 / +10.3

The top's drop on VDD
---------------------

The top's whole sign-off on that layout (run top-signoff-07, ``signoff run signoff/nfc_top.toml -j 10
--record``, 7,362 s) passed every other check and failed ``ir`` on VDD, and the probe on it (run
top-ir-probe-03) gave the same VDD figure:

::

    SIGNOFF FAIL nfc_top (not signed off): 27 passed; failed: ir; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  ir           2 of 3 items passed, 1304 s
            fail drop/VDD: 1.8849 % (at most 1.7), 11.9 mV at u_iso.g_hold[3].u_hold_fill_data.g_bit[253].u_clamp.u_gate (341.874, 244.89)

The row ``nfc_top:ir:drop/VDD`` entered the pending list while the run went on, after its ``ir``
check had ended. The same check alone on the same layout, with the row in place (run top-ir-04,
``--only ir``), gave ``OPEN  ir  2 of 3 items passed``.

On the release layout with the same bump map and window (top-window-01) VDD had dropped 1.55%. The
grid and the top's own power are the same in both runs (25.3 and 25.6 mW), but in the new layout
the east strip holds more of it, 0.77 mW against 0.52 mW, and the cells there stand 11.1 mV down
on the mean against 8.9 mV, while the column's worst cell went from 7.66 to 8.91 mV (from the runs'
``ir/VDD.voltage.csv`` and ``ir/VDD.tcl``). The strip takes VDD over one M8 strap in seven from the
column, about 270 um away, and since the bump map moved east the column's three VDD bumps stand in
one column at 32.3 um.

The column's five bumps cannot mend it on their own. With the layout and feed points otherwise
the same (scratch runs of the same drop analysis):

.. list-table::
   :header-rows: 1

   * - Column's bumps, rows A to E
     - VDD
     - VSS (probe)
   * - VDD, VSS, VDD, VSS, VDD (as built)
     - 1.88%
     - 1.43%
   * - VDD, VDD, VSS, VDD, VDD
     - 1.64%
     - 2.02%
   * - VSS, VDD, VDD, VDD, VSS
     - 1.98%
     - 1.52%

More of M8 for VDD does. The grid was rebuilt on copies of top-signoff-07's layout and of the
probe's, with the M8 straps in a new order, and the same drop analyses ran on them (scratch runs):

.. list-table::
   :header-rows: 1

   * - M8 straps, in order
     - VDD
     - VDD_RT (probe)
     - VSS (probe)
   * - VDD_RT, VSS, VDD_RT, VSS, VDD_RT, VSS, VDD (as built)
     - 1.88%
     - 1.37%
     - 1.43%
   * - VDD_RT, VSS, VDD, VDD_RT, VSS, VDD_RT, VSS, VDD
     - 1.11%
     - 1.40%
     - 1.28%
   * - VDD_RT, VSS, VDD, VDD_RT, VSS, VDD
     - 0.99%
     - 1.60%
     - 1.63%

Two VDD straps in eight keep every net at least 0.30% under the top's share. A layout of the top
with that grid, started from its floorplan in a scratch folder (run top-grid-03, not kept), placed
the cells differently from top-route-10. Sign-off's ``slack`` and ``ir`` checks alone on it gave:

::

    FAIL  slack        62 of 63 items passed, 957 s
            fail setup/func/SS: -0.013186 ns (at least 0), fill3_beat to u_bank3/fill_beat; 1 of 11823 endpoints miss, by 0.01319 ns in all
    PASS  ir           3 of 3 items passed, 1248 s
            drop/VDD 1.0602 %, drop/VDD_RT 0.24413 %, drop/VSS 0.89 %

The grid mends VDD, but the fill inputs, whose path inside the bank lengthened with the denser M5,
leave the top no margin: +2.7 ps in top-route-10 and -13.2 ps in this layout, on the same path.
In top-signoff-07 that path runs from the 610 ps budget, counted from the mean clock arrival at
the top's port registers (569.2 ps), through the input buffer and the hold gate in 50 ps, to the
bank's pin at 1,229.4 ps, where the bank's timing view asks for 82.6 ps of setup before its clock
pin, which the tree reaches at 236.7 ps of the next cycle. The bank's constraints give its fill
inputs 680 ps, 610 ps outside the die and 70 ps for the strip, counted from the bank's own clock,
which stands earlier in the die than the top's port registers, so the bank's margin on these
inputs does not carry over to the top. The flat timing of the same layouts, through the bank's own
cells, keeps +23.1 ps.

A second scratch build (run top-grid-04, not kept) gave the bank's miss and fill inputs 720 ps in
its constraints, so that the bank's flow allows for the strip and the earlier clock, and kept the
two VDD straps in eight. The bank's flow ended at +29.8 ps (its own figure), and the top's at
+8.4 ps. Sign-off's ``slack`` and ``ir`` checks alone on that top:

::

    PASS  slack        63 of 63 items passed, 850 s
    PASS  ir           3 of 3 items passed, 1165 s
            drop/VDD 0.92175 % (at most 1.7), 5.81 mV at clknet_leaf_70_clk_u_bank3_links7064 (345.438, 217.35)
            drop/VSS 0.94222 % (at most 1.7), 5.94 mV at rebuffer3508 (24.678, 21.06)
    figures: period_ns=1.111 setup_slack_ns=0.029783 hold_slack_ns=0.006595

Its worst setup path runs from ``u_bank0/beat_mask[175]`` into the crossbar, and the fill inputs
are no longer the worst. Its VDD_RT figure is not usable, because the bank report that it read
belonged to bank-signoff-11 and not to the bank of this build. Both changes, a whole sign-off of the
bank and of the top, the probe and the project's own checks remain to be run on that pair of
layouts, which this record does not contain. The drop on VDD stands in the pending list until then.

Not run
-------

- A whole sign-off of a top with two VDD straps in eight on M8.
- The window with hits of two waiters, as sign-off's power window: its rate was measured only.
- The own checks and the hand-off ran on the layouts of fb1eef7 (``make netsim``, ``make
  check-flat-timing``, ``check-clock-tree``, ``check-utilization``, ``check-slvt``,
  ``signoff-sources-check``, and ``make handoff handoff-check`` as run handoff-04, which wrote 24
  views and read them back with HANDOFF LOAD TEST PASS: 2,719 top pins, 907 bank pins, 35 bumps);
  all passed but the top's utilization, 26.5%.
