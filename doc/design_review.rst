=========================
Cirebon-NFC design review
=========================

The plan of Cirebon-NFC was reviewed before design work by working concrete
cases through it: areas and pin counts against the floorplan, timing budgets
across the boundaries, the clock and power plans, and the design's own
hazards. Faults R1 to R12 come from that review. A second reading of the
revised plan found cases S1 to S6, and fault I1 was found in the RTL when
``IN_FLIGHT`` was set to 32. A reading of the revised floorplan and power
grid found cases T1 to T12. Each fault was shown by a failing case, and
each is fixed in the design specification.

Testbench runs are named by their plusarg, and every one named here exists
and passes on the RTL. Model variants are those of *Protocol model check*,
where each fix that a model contains, switched off, gives its
counterexample. Flow runs are named as in the run table, with their record
in parentheses. The last column says whether the cover exists now.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 29 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Exists
   * - R1
     - A line has waiters on ports 0 and 1 while port 1 is busy and the
       line-buffer macro is being read. Port 0 gets the beat, the store
       fails, and the bank offers the beat again, so port 0's slots get it
       twice.
     - high
     - Returns are scheduled by port. The top reports the ports it served,
       and a later return of the line carries only the ports still owed.
     - ``+test=multicast_full``, message model variants ``SERVED_WAIT``
       and ``SERVED_SLICES``
     - yes
   * - R2
     - With each bank's line free to go to any port, about 1.27 beats a
       cycle collide. A single-port buffer absorbs at most one, and the
       ports fall to about 3.7 beats a cycle.
     - high
     - Ready lists per port in each bank and a port allocator one line slot
       ahead. The workload rotates each bank's lines over the ports.
     - ``+test=workload``, ``+test=random_ports``
     - yes
   * - R3
     - Queues of whole mask slices for 64 buffered lines need 64 x 4 x 70
       bits of flops, more than the cell budget of the whole top.
     - high
     - A buffered line keeps a list of up to four owed slot numbers. A line
       with more owed waiters stays owed in its bank.
     - synthesis of the top (recorded with bank-synth-01), where the lists
       and their replay logic are about half of 27,569 cells
     - yes, the top is over its estimate
   * - R4
     - Mask rows hold X after power-up and the last line's bits after reuse.
       Two merges into one mask macro in the closing cycle push one write
       past the closing read. That slot is not answered and its bit lands on
       the entry's next line.
     - high
     - Quarter-valid flops per entry, writes into one row combined, and a
       closing read that never waits and takes by forwarding each write not
       yet in the macro, delayed ones included.
     - pipeline model variants ``CLOSE_DELAYED``, ``CLOSE_FORWARD`` and
       ``QUARTER_VALID``, ``+test=closing_merge``, the four-state netlist
       runs ``netsim-reset`` and ``netsim-off``
     - yes
   * - R5
     - A core reset with ``rt_sleep_req`` low leaves the sequencer waiting
       for an edge that does not come, or clears isolation onto banks
       without power. A fill for a miss sent before the reset lands on a
       reused entry.
     - high
     - The sequencer starts in OFF and follows the synchronized level of the
       request. The miss and fill link is reset at both ends by ``rst_n``,
       fills during reset are ignored, and stray fills are dropped and
       flagged.
     - ``+test=core_reset``, ``+test=errors``, message model variant
       ``STRAY_CREDIT``
     - yes
   * - R6
     - BIST run in isolation shows done, fail, ``idle`` and ``lane_ready``
       clamped to 0, and BIST with the banks in use overwrites the cleared
       tags.
     - high
     - Isolation clears before the tag walk ends. BIST has its own sequencer
       state with isolation clear and traffic blocked, and ends with a bank
       reset that reruns the walk.
     - netlist BIST simulation ``netsim-bist`` (all 50 macros), ``+test=bist``,
       ``+test=sleep``
     - yes
   * - R7
     - Shifting a 1 into the isolation flop clamps each bank's scan outputs
       to 0, and the shift mode cannot hold a scanned flop constant.
     - high
     - ``test_mode`` forces isolation, the holds and the bank resets
       inactive.
     - scan shift simulation ``netsim-scan`` through the four bank chains,
       the four top chains through the banks and the pclk chain
     - yes
   * - R8
     - A miss to a set whose four ways are held is found in the lookup
       cycle, after the top has already released the request.
     - high
     - The bank keeps the request in its lane and replays it, and
       ``lane_ready`` comes from registered state.
     - ``+test=set_full``
     - yes
   * - R9
     - Over the data macros only M6 runs east to west. The read and fill
       buses and about 65 other nets cross the middle macros on 731 tracks,
       about 455 of them usable with stock straps.
     - high
     - The bank's M6 straps stay off the data row, and an early global route
       decides the height. At 54 um it overflowed with 1,684 nets across way
       1, and the stripe was raised to 64.8 um. At ``IN_FLIGHT`` 32 the read
       multiplexer is one select per channel, the logic of each channel is
       placed in it, and the strips beside ways 1 and 2 are kept free of
       logic. The route then finishes with no violation. One M6 pair crosses
       the middle of the row for the macros' supply.
     - bank-groute-54 and bank-groute-65 (bank-groute-01), bank-route-01,
       bank-route-02
     - yes
   * - R10
     - About 1,900 wires cross the middle of the top column against about
       1,300 usable tracks beside the buffer macros, and the east strip's
       controls have no horizontal path in the top.
     - high
     - The column is sized by its wires as well as its cells, with M7 over
       the banks' front ends, and the controls reach the east strip through a
       channel between banks. After the global route found about 2,900
       crossing nets, the column was widened to 64.8 um and the line-buffer
       macros were moved to its ends, which leaves an overflow of 48.
       The routed top has 6 tracks of early overflow and no router
       violation. The east strip's own flops are threaded as one scan run,
       because the channels between banks hold no repeater.
     - top-column-65 (top-column-01), on a dummy bank view; top-route-01,
       top-signoff-02
     - yes
   * - R11
     - A fill write that takes priority over a hit read delays the hit's
       beat 1. The bank output idles and the peak window misses its
       activity.
     - medium
     - A fill buffer of two lines at the east end. Reads win, and filled
       lines return like hits.
     - ``+test=fill_contention``, peak window of ``+test=workload`` with the
       assertion that beat 1 follows beat 0
     - yes
   * - R12
     - Miss X takes way 1 of set 3. Miss Z finds the other ways held by hits
       and also takes way 1, and both fills land in one way under Z's tag.
     - medium
     - The victim excludes ways held by any active entry, and a miss replays
       while all four are held.
     - ``+test=set_full``, checked by the reference model, pipeline model
       variant ``VICTIM_RULE``
     - yes
   * - S1
     - Each power-up after sleep, and each BIST run, resets a bank alone,
       and the bank grants its two initial credits again while the L1 still
       holds two. The L1 can then send four lines into a buffer of two.
     - high
     - A flop per bank, cleared only by the core reset, lets the initial
       credits through once. Sleep and BIST drain all fills first.
     - ``+test=sleep``, ``+test=bist``, credits counted at the L1 model,
       message model variant ``CREDIT_FILTER``
     - yes
   * - S2
     - Lanes 0 and 1 miss on lines A and B of one empty set in one cycle.
       Both may take way 0, or two ways of one tag row whose writes each
       start from the old row, and a later request returns the wrong line.
     - high
     - When the lanes hold different lines of one set and either misses,
       the request on lane 1 replays and then sees the other's entry and tag
       write.
     - ``+test=set_full``, pipeline model variant ``LANE_SET_RULE``
     - yes
   * - S3
     - Misses on both lanes in each cycle leave no cycle for tag writes. The
       pending store fills, later misses replay, and the replays keep both
       copies busy, so the bank hangs.
     - high
     - When a copy's store and the staging register hold three writes, its
       lane skips its next lookup, new or replayed, for the oldest write.
     - ``+test=miss_burst``, pipeline model variant ``STORE_FULL_SKIP``
     - yes
   * - S4
     - BIST starts while an entry waits for its fill. The bank reset at the
       end frees the entry, a new miss reuses its number, and the old fill
       is accepted for the new line.
     - high
     - BIST_RUN passes through the drain of a power-down with credits
       flowing, and BIST starts only when all fills have arrived.
     - ``+test=bist``, message model variant ``BIST_DRAIN``
     - yes
   * - S5
     - Hits to lines of one way read its data macro in each line slot, and a
       fill into that way waits without bound. The fill buffer stays full
       and all misses of the bank stall.
     - high
     - A fill line whose wait reaches a fixed bound holds off new returns
       from its macro until it is written.
     - ``+test=fill_contention``, pipeline model variant
       ``FILL_BOUND_RULE``
     - yes
   * - S6
     - A request accepted just before the sleep request is seen has no entry
       yet. A drain that counts only entries, misses, fills and buffered
       lines can power the bank down with the request inside.
     - high
     - The drain also waits for empty skid buffers, no lane transfer and
       idle banks, whose ``idle`` covers the lane and lookup stages.
     - ``+test=sleep``
     - yes
   * - I1
     - At ``IN_FLIGHT`` 32 a request on lane 1 that did not merge replayed
       unless two entries were free. With lane 0 idle, the last line of a
       32-line burst never took the last free entry, and the workload run
       hung in its peak window.
     - high
     - Lane 1 takes the last free entry in any cycle in which lane 0
       allocates nothing.
     - ``+test=workload`` at ``IN_FLIGHT`` 32
     - yes
   * - T1
     - The ends and corners of the banks lie 63 to 83 um from the nearest
       bump of their net, while the 5.0 mV spreading figure assumes 35 um.
       A resistor mesh of the stated sheets gives 10.4 to 11.1 mV on VSS at
       the workload's power against the top's limit of 10.7 mV.
     - high
     - The bump array is kept. The Static IR drop section now
       derives the bound for the farthest bank points (65.4 um on VDD_RT,
       83.9 um on VSS), 8.1 and 10.0 mV. Sign-off, with each bank's power
       spread over the pieces of its supply pins, measures 0.21% on VDD_RT
       and 0.73% on VSS against 1.7%.
     - top-signoff-06
     - yes
   * - T2
     - The solver gave 0.21% on VDD_RT and 0.64% on VSS on the final layout,
       below the 3.7 mV that the stated sheets give even in the middle of
       the bump array. The platform gives no resistance for M8 or M9.
     - high
     - Sign-off sets M7 to M9 to 0.401 ohm/sq and the V8 cut to 6.3 ohm
       itself, and measures the figures of T1. They still lie below the hand
       estimate, and the gap, which has not been traced, is listed as an open
       weakness.
     - top-signoff-06
     - yes
   * - T3
     - 3,250 nets cross the middle of the 70.2 um column (top-place-01).
       Its M5 and M7 straps leave 4,240 vertical tracks there, 3,180 after
       the layer adjustment of 0.25, so the cut has no margin in the global
       route.
     - medium
     - The design is not changed. The column's straps and the cut's tracks
       are stated. Detailed routing of top-route-07 and top-route-09
       finished with no violation after global routes with 3,929 and 2,354
       tracks of overflow, so the column stays 70.2 um wide.
     - top-route-09
     - yes
   * - T4
     - The die's height formula put bank 0's south edge at y = 1.08 um,
       5.625 steps of the 0.192 um grid, which would leave each bank's pins
       0.024 um off the top's M4 tracks and 0.056 um off its M6 tracks.
     - medium
     - Document only. The layout already places bank 0 at 1.152 um and the
       banks every 61.44 um on that grid, and the Die section states it.
     - top-route-09, bank placement at y = 1.152, 62.592, 124.032 and
       185.472 um
     - yes
   * - T5
     - The clock budget was 300 ps to a bank's clock pin and 295 ps inside
       the bank, 595 ps in all. A bank with its 20 ps skew buffer could
       reach 615 ps.
     - medium
     - The budget is 280 ps to the bank's clock pin, at most 20 ps for one
       skew buffer and 280 ps inside the bank, 580 ps in all. The flat
       insertion delay is 541.7 ps at SS (top-route-09).
     - ``make check-clock-tree`` on top-route-09
     - yes
   * - T6
     - No vertical strap was stated in the 4.32 um east strip, and VDD came
       only on one M8 strap in seven, 21 um apart, so most of its rows had
       no stated path to VDD or VSS.
     - medium
     - Document only. The grid already gives the strip an M7 pair of its
       own and an M5 pair, joined by M6 straps every 5.4 um, and Routing
       layers and power grid states them.
     - top-route-09, connection check of every supply shape after the grid
     - yes
   * - T7
     - The height 244.08 + 3 x 0.96 gave 246.96 um against the stated
       247.1 um, and 85,461 um² matched neither outline.
     - low
     - Document only. The floorplan rounds the core up to 907 rows of
       0.27 um, so the die is 345.924 x 247.050 um and 85,461 um², as the
       Die section now derives.
     - top-route-09
     - yes
   * - T8
     - The goal of 78,000 um² was explained without the east strip, the
       channels and the 1.08 um margins. With a 47 um column the die would
       be 79,690 um².
     - low
     - Document only. The die at the targets is derived from the whole
       core and its margins, 77,910 um² with a 39.6 um column. The die of
       85,461 um² misses the goal and stays listed.
     - top-route-09
     - yes
   * - T9
     - The top's utilization was given as about 25%, as 47 um for 50%, as
       54 um for 33% and as 38 um for 50%, from different cell areas and
       free areas.
     - low
     - Utilization is the cell area over the core area that the banks and
       macros leave free. It is 26.5% at the start of placement (4,226 of
       15,937 um²), 39.6 um of column gives 50%, and 54 um gives 35.3%.
       The miss stays listed.
     - ``make check-utilization`` on top-route-09
     - yes
   * - T10
     - The bank's width used the 64.26 um core of the 64.8 um stripe and
       gave about 235 um, while the 60.48 um stripe has a 59.94 um core and
       the bank is 269.244 um wide.
     - low
     - Document only. The floorplan already works from the 59.94 um core,
       (7,433.1 + 4,543.6 / 0.53) / 59.94 = 267.03 um of core, and the bank
       starts placement at 53.2%.
     - ``make check-utilization`` on top-route-09
     - yes
   * - T11
     - The floorplan said that the top routes over the banks on M7, while
       the grid covers 88% of M7 there with VDD_RT and VSS straps 0.072 um
       apart, which leave no signal track between them.
     - low
     - Document only. Over the banks M7 to M9 carry the grid and no top
       signal crosses a bank, and the floorplan now says so.
     - top-route-09, routed top
     - yes
   * - T12
     - The power sections did not give the fill rate of the peak window, so
       the 74.5 mW per bank could not be tied to the required fills each
       cycle.
     - low
     - The peak window was first measured at 0.410 fill lines per bank and
       cycle (bench-01), because its filled lines were read from the ways
       that the next fills wrote. The bench now arranges ways, ports and the
       L1's order so that each bank reads one beat and writes one fill beat
       in every cycle of the window, 0.500 lines a cycle, and Sustained
       throughput gives the rate and its conditions.
     - peak-window-01, peak window of ``+test=workload``
     - yes

ERRCOUNT ECO
------------

The ERRCOUNT register, first made as an ECO on the routed top of commit ddff89f (*Cirebon-NFC
ERRCOUNT ECO*), was reviewed the same way, from the requirements, the change and the ECO's plan
alone. Faults E1 to E10 came from that review. The rows that the ECO's runs cover name eco-01,
the ECO's complete run on the top of commit 8210311. The RTL now contains the register, and the
top is laid out with it.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 29 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Exists
   * - E1
     - The 32 new flops all go on the nearest clock leaf. Their clock pins
       and wire add about 20 fF, which takes a BUFx4 or BUFx8 leaf past
       the 60 ps clock-pin slew limit at typical and clocks the leaf's
       other registers up to 20 ps later at SS.
     - high
     - Each new flop goes on the nearest leaf that still has fewer than
       the flow's 30 registers, so the flops are spread over several
       leaves, and the ECO reports each touched leaf's sinks.
     - ECO sign-off ``clocks`` and ``slack``, flat clock-tree check on the
       ECO'd top
     - eco-01
   * - E2
     - The plan has no timing repair. Removed cone cells may include hold
       buffers, and the new scan links join leaves that can be 30 ps apart,
       so a hold miss at FF in shift mode is possible.
     - medium
     - The ECO times the touched endpoints after routing and repairs only
       new and changed nets, with the start cells locked.
     - ECO sign-off ``slack`` in every mode, scan shift simulation of the
       ECO'd netlist
     - eco-01
   * - E3
     - Scan flops have an inverted output only. Taking a leaf as "the
       register's output net" would invert every cone input if synthesis
       used flops with a true output.
     - medium
     - None needed. Synthesis maps every register to DFFHQN and the scan
       swap to SDFH, both with an inverted output, and the ECO takes each
       leaf from the same QN pin in both netlists.
     - ECO sign-off ``equiv`` and ``rtl``
     - yes
   * - E4
     - Cone leaves on the APB input ports and the new scan enables on the
       ``scan_en`` port net bypass the port buffers, which the electrical
       check and the port timing rest on.
     - medium
     - An input port is taken behind its port buffer, and each new flop's
       scan enable is the net that drives the scan enable of the flop
       ahead of which it is stitched.
     - ECO sign-off ``electrical`` and ``slack``
     - eco-01
   * - E5
     - A read of 0x018 in the first pclk cycle after the core reset ends
       completes with ``pslverr``, while the plan said this happens only
       while the core is in reset.
     - medium
     - The interface states the window in pclk cycles, and the bench
       accepts ``pslverr`` or 0 in that cycle.
     - ``+test=errors`` (patched bench)
     - yes, with the weakness listed
   * - E6
     - The tests lack an APB reset alone with nonzero counts, a core reset
       during a pending read of 0x018, and a read of 0x018 with the banks
       off.
     - medium
     - ``+test=errors`` reads ERRCOUNT with the banks off and keeps the
       counts through a sleep. The APB reset and the pending read are
       listed as weaknesses, since the same handshake serves SCRATCH,
       which both runs check.
     - ``+test=errors``, ``+test=core_reset``, ``+test=apb_reset``
     - partly, listed
   * - E7
     - Stitching the new flops ahead of a synchronizer's second stage would
       give the first stage a second load.
     - low
     - The ECO refuses a synchronizer stage as the insertion point. The
       flops go ahead of an APB register of the
       core clock.
     - ECO sign-off ``crossings``
     - eco-01
   * - E8
     - The plan listed ``prdata`` and ``in_transfer`` among the changed
       registers, which do not depend on the new decode.
     - low
     - The changed registers are found by comparing the two netlists: the
       32 counts, ``core_rdata``, ``hold_wdata``, ``hold_index``,
       ``hold_write``, ``pending``, ``pready``, ``pslverr``, ``request``
       and ``wait_for_idle``.
     - the ECO's cone report
     - yes
   * - E9
     - CI ran only the patched design's bench, so a lost saturation case
       would pass CI.
     - low
     - CI runs lock, design, bench, mutants and coverage on the design,
       whose RTL contains ERRCOUNT, and the model's self-test.
     - ``make ci``
     - yes
   * - E10
     - Stray fills between a read of ERRCOUNT and the clearing write are
       counted and then cleared, and a check of "field nonzero iff ERROR
       set" from two reads fails falsely when a fill lands between them.
     - low
     - The interface states the loss and how software avoids it. The
       bench checks the rule only from reads with no stray fill in flight.
     - ``+test=errors``
     - yes, with the weakness listed

APB crossing and the core reset
-------------------------------

The repair of the APB crossing against short core resets was reviewed the same way, twice, from the
requirements, the change and the specification alone, with scratch simulations of the crossing that
swept core resets of 2.3 to 200 ns in 0.25 ns steps against single and back-to-back accesses, APB
resets and both resets together. A1 and A2 were found before the review, A3 to A5 by it.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 29 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Exists
   * - A1
     - A SCRATCH write whose access cycle holds a core reset of 2.3 ns
       ends with ``pslverr``, but the core side leaves reset while the APB
       side still holds its request and serves it, so SCRATCH reads the
       written value after the bring-up.
     - high
     - After its reset the core side serves requests only once the APB
       side's view of the core reset, synchronized back, has shown the
       reset and then the release.
     - ``+test=core_reset`` sweeps of cut writes, reads and CTRL writes
     - yes
   * - A2
     - The APB side reads ``core_up``, which falls at any time in a
       ``pclk`` cycle, in the next state of several flops. If ``pending``
       sees the fall at one edge and ``pready`` at the next, the access
       never completes and APB hangs until ``presetn``.
     - high
     - ``core_up`` passes a two-flop synchronizer, and the APB side reads
       only its output.
     - ``make check-reset-views`` and its bad input
     - yes
   * - A3
     - With A1's first fix (serve after seeing the request low), a short
       core reset that begins in the two ``pclk`` cycles before a request
       rises is over before the request arrives, while the APB side's late
       view still shows the core up. The write is served after the reset
       and ends with ``pslverr``.
     - high
     - The fix of A1, which waits for the APB side's own view.
     - ``+test=core_reset`` sweeps, whose offsets start in the setup cycle
     - yes
   * - A4
     - A read that the APB side completes in the two cycles before its view
       shows a new core reset returns 0 without error, because the reset
       cleared the held read data.
     - medium
     - The read data is kept through a core reset and cleared with the
       acknowledge.
     - ``+test=core_reset`` sweep of cut STATUS reads
     - yes
   * - A5
     - A second short core reset that begins just after the APB side's view
       samples the first release: the view is high for one cycle, the APB
       side takes up a write, and the core side, which saw the first
       reset's low, serves it after the second reset while the access ends
       with ``pslverr``.
     - medium
     - A new access is taken up only once the view has been high for two
       cycles.
     - ``+test=core_reset`` double-reset sweep
     - yes
   * - A6
     - With the fixes of A1 to A5, the view of the core reset and its
       previous cycle were never reset and the read data was cleared only
       after the release, so the four-state run with the banks off found them
       unknown at the release of a 13 ns power-up reset.
     - medium
     - The view reads low in an APB reset and no transfer is taken up until
       it has filled again, the request synchronizer is not reset, and the
       read data clears whenever the request is low.
     - ``make netsim-off``; the scratch sweeps again, with a monitor of every
       flop of the crossing at power-up
     - yes
   * - A7
     - After A6's fix the request synchronizer has no reset, so when the
       core reset ends before the APB reset has met a ``pclk`` edge (``pclk``
       starting late, or both resets shorter than their minimum), the
       synchronizer and the read data are unknown for a few ``clk`` cycles
       after the release. Nothing is served then, since the core side waits
       for the APB side's view.
     - low
     - No change in the design. The specification requires the core reset
       to stay low at power-up until ``presetn`` has been low for two
       ``pclk`` edges.
     - the scratch sweeps' power-up runs
     - yes, as a rule for the chip
