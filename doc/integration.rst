=============================
Cirebon-NFC integration notes
=============================

Cirebon-NFC is delivered as one hard block, ``nfc_top``, which contains its four
banks. It meets the traversal unit on its west edge and the L1 on its east edge.
APB, the power handshake with the chip's power manager, the clocks, the resets
and the test pins are on the south edge, and nothing is on the north edge. The
banks (``u_bank0`` to ``u_bank3``) are supplied from VDD_RT, which the chip's
regulator switches, and the rest of the block stays on VDD. Supply reaches the
block only through bumps over its area.

The function, ports and registers are given in *Cirebon-NFC design
specification* and *Cirebon-NFC ports and registers*, and are not repeated
here. Each figure below names the run that gave it, as listed in the project's
run table. The hand-off views are written by ``make handoff`` from the layouts of
commit 5588d75 (runs bank-signoff-16, top-signoff-12 and top-ir-probe-07, record
top-signoff-12), and a figure that comes from an earlier layout names its run.
The bank is signed off (SIGNOFF PASS). The top's sign-off gives SIGNOFF OPEN,
with every check passed and the die-area goal open. The items that stay open
are listed under Open items and estimates.


Outline
=======

The die is 347.976 by 248.94 um (86,625 um², 1.40:1), with its origin at the
southwest corner and a margin of 1.08 um on each side (top-signoff-12). The
banks are horizontal stripes, bank 0 at the south, between the top's column on
the west and a narrow strip on the east that holds the clamps and holds of the
miss and fill ports. The channels between the stripes are 1.536 um tall
(derived).

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
   * - top column
     - 0 to 71.28
     - 0 to 248.94
   * - bank 0
     - 71.28 to 342.576
     - 1.152 to 61.632
   * - bank 1
     - 71.28 to 342.576
     - 63.168 to 123.648
   * - bank 2
     - 71.28 to 342.576
     - 125.184 to 185.664
   * - bank 3
     - 71.28 to 342.576
     - 187.2 to 247.68
   * - east strip
     - 342.576 to 347.976
     - 0 to 248.94

Each bank is the same 271.296 by 60.48 um block (bank-signoff-16), placed
unrotated and unmirrored. The outline follows from the bank's width and is
derived again after each bank synthesis (see Die in the design
specification), so it changes only with the bank's width.


Pins
====

The block has 2,719 signal pins (top-signoff-12). West and east pins lie on M4
and M6, and south pins on M5 and M7. Bus bits ascend to the north on the west
and east edges and to the east on the south edge. The positions below are
those of the final layout of top-signoff-12. The pin script derives them from
the die and the bank stripes, so they move only with the die.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Contents
   * - west
     - 1,432
     - M4 (811), M6 (621)
     - request and return ports
   * - east
     - 1,188
     - M4 (680), M6 (508)
     - miss and fill ports, 297 a bank
   * - south
     - 99
     - M5 (57), M7 (42)
     - clocks, resets, power handshake, APB and test
   * - north
     - 0
     -
     -

West pins
---------

The request and return ports run from south to north in the traversal unit's
order. Inside a request group the order is ``valid``, ``addr[0]`` to
``addr[25]``, ``slot[0]`` to ``slot[7]`` and ``ready``. Inside a return group
it is ``valid``, ``beat``, ``data[0]`` to ``data[255]`` and ``mask[0]`` to
``mask[63]``. Each port's pins spread evenly over its bank's height and half
of each channel beside it, and over the die's margin for ports 0 and 3.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - First pin, y (um)
     - Last pin, y (um)
   * - ``req0_*``
     - 36
     - 0.528
     - 6.544
   * - ``ret0_*``
     - 322
     - 6.800
     - 62.352
   * - ``req1_*``
     - 36
     - 62.412
     - 68.496
   * - ``ret1_*``
     - 322
     - 68.652
     - 124.332
   * - ``req2_*``
     - 36
     - 124.428
     - 130.476
   * - ``ret2_*``
     - 322
     - 130.668
     - 186.384
   * - ``req3_*``
     - 36
     - 186.444
     - 192.528
   * - ``ret3_*``
     - 322
     - 192.684
     - 248.364

East pins
---------

The miss and fill pins of each bank lie at that bank's height, in the order
``missB_valid``, ``missB_ready``, ``missB_id``, ``missB_addr``,
``fillB_valid``, ``fillB_beat``, ``fillB_id``, ``fillB_data`` and
``fillB_credit``.

.. list-table::
   :header-rows: 1

   * - Bank
     - Pins
     - First pin, y (um)
     - Last pin, y (um)
   * - 0
     - 297
     - 1.680
     - 61.072
   * - 1
     - 297
     - 63.756
     - 123.084
   * - 2
     - 297
     - 125.712
     - 185.104
   * - 3
     - 297
     - 187.788
     - 247.116

South pins
----------

.. list-table::
   :header-rows: 1

   * - Pins
     - x (um)
     - Layer
   * - ``clk``
     - 1.040
     - M7
   * - ``rst_n``
     - 1.740
     - M5
   * - ``rt_sleep_req``
     - 2.412
     - M5
   * - ``rt_sleep_ack``
     - 3.088
     - M7
   * - ``pclk``
     - 3.852
     - M5
   * - ``presetn``
     - 4.496
     - M7
   * - ``paddr[11:0]``
     - 5.196 to 12.876
     - M5, M7
   * - ``psel``, ``penable``, ``pwrite``
     - 13.548, 14.224, 14.988
     - M5, M7, M5
   * - ``pwdata[31:0]``
     - 15.660 to 37.260
     - M5, M7
   * - ``prdata[31:0]``
     - 37.932 to 59.532
     - M5, M7
   * - ``pready``, ``pslverr``
     - 60.204, 60.944
     - M5, M7
   * - ``test_mode``, ``scan_en``
     - 61.584, 62.316
     - M7, M5
   * - ``scan_in[4:0]``
     - 62.992 to 65.808
     - M5, M7
   * - ``scan_out[4:0]``
     - 66.448 to 69.264
     - M5, M7


Routing layers
==============

The banks route signals on M1 to M6 and carry their grid on M1 to M6. The top
routes signals on M1 to M7 in the column, the channels and the east strip, and
none over the banks. In the final layout of top-signoff-12 no top wire lies on
M8 or M9, and none enters a bank's outline beyond the pins on its edges. The
top's grid takes all of M7 to M9 over the banks, and M1, M2 and M5 to M9 in
the column and the east strip.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block (top-signoff-12)
   * - M1 to M6
     - Cells, signals and grid of the banks inside their stripes. The top's
       cells and signals in the column, the channels and the east strip, and
       its rails and VDD and VSS pairs on M5 and M6 in the column and the east
       strip.
   * - M7
     - Inside each bank's outline, VDD_RT and VSS straps 0.544 um wide and
       0.072 um apart, which leave no signal track. Outside the banks, the
       top's vertical signals, VDD and VSS pairs every 10.8 um in the column
       and one VDD and VSS pair in the east strip.
   * - M8
     - Horizontal straps 2 um wide and 1 um apart. Every other strap is VSS
       and runs across the die. The straps between them are VDD_RT over the
       banks and VDD over the column and the east strip, so each net repeats
       every 6 um.
   * - M9
     - Vertical straps 2 um wide and 1 um apart, VSS and VDD in turn over the
       column and VDD_RT and VSS in turn over the banks, so each net repeats
       every 6 um, and one VDD strap over the east strip. The straps are the
       block's supply pins.

VDD reaches the miss and fill gates in the east strip on the strip's own M9
strap, on the VDD pieces of M8 over the strip and on the strip's own M7 pair.
No metal layer over the block is left to the chip's wires. The chip reaches
the block at its edge pins and its supplies at the bumps.


Bumps and supply current
========================

The committed bump map (``doc/bump_map.csv``) gives each bump's name, net,
centre and pad size, and is the reference. It holds 35 bumps with 25 um pads
at a 50 um pitch, in rows A to E (y = 24.470 to 224.470 um, centred on the
die) and columns 1 to 7 (x = 34.396 to 334.396 um, the last pad ending at
the core's east edge). Column 1 lies over the top column and carries VDD and
VSS. Columns 2 to 7 lie over the banks and carry VDD_RT and VSS in turn, as
on a checkerboard, except C7, which carries VDD to the east strip's own M9
strap. This map replaces that of release 1.0, whose columns stood at
x = 13.58 to 313.58 um, two of them over the column.

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Over the column
     - Over the banks
   * - VDD
     - 4
     - A1, C1, E1
     - C7
   * - VDD_RT
     - 15
     -
     - 2, 4 and 6 in rows A, C, E, and 3, 5 and 7 in rows B, D
   * - VSS
     - 16
     - B1, D1
     - 2, 4 and 6 in rows B, D, 3 and 5 in rows A, C, E, and 7 in rows A, E

Under each pad lie M9 straps of two nets, VDD and VSS over the column and
VDD_RT and VSS over the banks, and under the pads of column 7 also the east
strip's VDD strap, so a bump must be connected to the straps of its own net
only. Sign-off's IR analysis feeds each net at points on every M9
strap of that net that lies wholly under one of its pads, with ideal supplies
there. The drop of the package and bumps is therefore outside the block's
budget.

The currents below are at the slow corner (0.63 V) on the peak window of the
workload run, which takes one fill beat per bank and cycle. Each bank draws
75.3 mW (bank-signoff-16). The top's own power on VDD and the whole block's
power on VSS come from top-signoff-12. Currents are power over 0.63 V
(derived). The specification's IR target is set at 1.25 times this power,
which the last column gives.

.. list-table::
   :header-rows: 1

   * - Net
     - Power (mW)
     - Current (mA)
     - Mean per bump (mA)
     - At 1.25 times (mA)
     - Run
   * - VDD
     - 25.7
     - 40.9
     - 10.2
     - 51.1
     - top-signoff-12 (derived)
   * - VDD_RT
     - 301.3
     - 478.3 (119.6 a bank)
     - 31.9
     - 597.9
     - bank-signoff-16 (derived)
   * - VSS
     - 327.1
     - 519.2
     - 32.4
     - 649.0
     - top-signoff-12

These figures are estimates, because they rest on the configured macro power
(see Open items and estimates). The per-bump means assume an even share,
which the grid does not give.

The specification limits static IR drop to 3% of the supply at 1.25 times the
peak power, counted from the bumps and shared between the bank and the top.
At the workload's power the sign-off limits are 0.7% in the bank and 1.7% in
the top.

.. list-table::
   :header-rows: 1

   * - Level and net
     - Drop at workload power
     - Limit
     - Run
   * - bank, VDD_RT / VSS
     - 0.47% / 0.47%
     - 0.7%
     - bank-signoff-16
   * - top, VDD
     - 0.82% (5.14 mV, at the column's west edge) in the probe and in
       sign-off's analysis
     - 1.7%
     - top-ir-probe-07, top-signoff-12
   * - top, VDD_RT
     - 1.19% (7.47 mV) with each bank's current spread over its pins; 0.19%
       (1.21 mV) in sign-off's analysis
     - 1.7%
     - top-ir-probe-07, top-signoff-12
   * - top, VSS
     - 1.29% (8.10 mV, in the east strip) with each bank's current spread over
       its pins; 0.91% (5.73 mV) in sign-off's analysis
     - 1.7%
     - top-ir-probe-07, top-signoff-12

Sign-off's drop analysis draws each bank's current at one node that it joins
through 0.001 ohm to every piece of the bank's supply pins, so its figures on
VDD_RT and VSS are those of a bank that conducts ideally between its pins. The
probe draws the current in equal parts at every piece, and its figures are the
ones to take for the top's grid. With the bank's own drop they add up to
1.66% on VDD_RT and 1.76% on VSS, against the 2.4% that the two shares allow at
the workload's power. VDD, which only the top carries, drops at most 0.82%,
1.02% at 1.25 times (derived).


Clock
=====

``clk`` enters at the southwest corner, on M7 at x = 1.04 um of the south
edge, from the GPU's clock spine. Its trunk runs north through the top column,
and each bank is clocked through a clock gate at its west edge. ``pclk``
enters on the south edge at x = 3.852 um and is asynchronous to ``clk``. In
scan shift both clocks run at 10 ns.

The tree is balanced to the specification's insertion delay of at most 595 ps
from the ``clk`` pin to each register, flat across the hierarchy, which
matches the traversal unit's. Skew between registers that exchange data is
limited to 100 ps. The project's clock-tree check (``make check-clock-tree``)
reads each register's and macro clock pin's late arrival with the mode's
derates, takes the insertion delay as the latest of them and the skew as the
spread between the earliest and the latest.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay (ps)
     - Earliest register (ps)
     - Skew (ps)
     - Run
   * - SS
     - 552.8
     - 476.2
     - 76.6
     - top-signoff-12
   * - TT
     - 421.1
     - 355.4
     - 65.8
     - top-signoff-12
   * - FF
     - 347.8
     - 287.3
     - 60.6
     - top-signoff-12

At SS the latest arrival, at bank 0's in-flight table, is 42.2 ps inside
the limit (derived). The check covers ``clk`` only, and the insertion delay of
``pclk`` is not measured by a project check. Sign-off's clock checks passed on
these layouts in top-signoff-12: clock slew at most 42.2 ps at TT against
60 ps, and port-register skew at most 7.5 ps at FF against 55.6 ps.

The port budgets assume that the registers beyond each port see the same clock
arrival as the port registers here. The chip's spine must therefore deliver
``clk`` to this pin at the same time as to the traversal unit's clock entry,
and likewise to the L1's link logic. Any difference between the two arrivals
is taken from the port budgets of one side or the other. The 100 ps skew limit
holds across the boundary as well. Inside the block the registers spread
over 76.6 ps at SS. If the far side's registers fall in the same window of
476.2 to 552.8 ps, the spine may deliver the two clock entries at most 23.4 ps
apart at that corner (derived, the 100 ps limit less the block's own 76.6 ps).


Port timing
===========

The budgets are external delays counted from the mean clock arrival at the
block's registers, at SS (0.63 V, 100 °C) with 5% derates, 33 ps of setup
uncertainty and 8 ps of hold uncertainty. The minimum external delay is 0 on
all ports, so the block meets hold with inputs that change at the clock edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - External delay
     - Clock
   * - ``reqP_valid``, ``reqP_addr``, ``reqP_slot``
     - in
     - 450 ps
     - ``clk``
   * - ``reqP_ready``
     - out
     - 500 ps
     - ``clk``
   * - ``retP_valid``, ``retP_beat``, ``retP_data``, ``retP_mask``
     - out
     - 500 ps
     - ``clk``
   * - ``missB_ready``, ``fillB_valid``, ``fillB_id``, ``fillB_beat``,
       ``fillB_data``
     - in
     - 610 ps
     - ``clk``
   * - ``missB_valid``, ``missB_addr``, ``missB_id``, ``fillB_credit``
     - out
     - 610 ps
     - ``clk``
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - in
     - 5 ns
     - ``pclk``
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 5 ns
     - ``pclk``
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 30% of the period (3 ns in shift)
     - ``clk``
   * - ``scan_in[4]``, ``scan_out[4]``
     - in, out
     - 30% of the period (3 ns in shift)
     - ``pclk``

The block was timed with each input driven by BUFx4_ASAP7_75t_R and each
output loaded with 10 fF. These stand for the receiver and wire at the
traversal unit, the L1 and the power manager. A weaker driver or a heavier
load at the chip must be timed again with the hand-off views.

.. list-table::
   :header-rows: 1

   * - Asynchronous port
     - Direction
     - Inside the block
   * - ``rst_n``
     - in
     - asserted asynchronously, released through a reset synchronizer in each
       clock domain, and read on the ``pclk`` side through a synchronizer
       behind that domain's reset synchronizer
   * - ``presetn``
     - in
     - asserted asynchronously, released through a reset synchronizer of the
       ``pclk`` domain
   * - ``rt_sleep_req``
     - in
     - two-flop synchronizer on ``clk``
   * - ``rt_sleep_ack``
     - out
     - level from a ``clk`` flop

The path between each of these pins and its first register is bounded to
1,111 ps, and no hold check applies to it. ``test_mode`` and ``scan_en`` are
held constant in each timed mode, so no path from them is timed at speed.
``test_mode`` must be 0 in use.

.. list-table::
   :header-rows: 1

   * - Timing result
     - Value
     - Run
   * - top, worst setup
     - +31.8 ps (func, SS, ``fill1_beat`` into bank 1)
     - top-signoff-12, sign-off's slack check
   * - top, worst hold
     - +10.3 ps (FF)
     - top-signoff-12, as above
   * - flat across the hierarchy, setup / hold
     - +40.1 ps at SS in func (+41.3 in iso, +576.3 in shift) / +9.5 ps at FF
     - top-signoff-12, ``make check-flat-timing``
   * - bank, worst setup / hold
     - +20.6 ps at SS / +8.9 ps at FF
     - bank-signoff-16
   * - SLVT cells, whole design (bank / top)
     - 15.0% (14.6% / 16.8%), limit 35%
     - top-signoff-12, ``make check-slvt``

The paths through the memory macros are estimates (see Open items and
estimates).


Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion
     - Release
     - Shortest pulse
   * - ``rst_n``
     - ``clk``, the top's core side and, through the sequencer, the banks
     - asynchronous
     - synchronous
     - 2 ``clk`` cycles with the clock running
   * - ``presetn``
     - ``pclk``, the APB side
     - asynchronous
     - synchronous
     - 4 ``pclk`` cycles with the clock running

The bank resets are not pins of the block. The power sequencer drives them for
8 cycles at each power-up and at the end of memory BIST.

Each reset can be applied alone. What each one does, and what an access in the
first cycle after it sees, is given under Core reset alone, APB reset alone
and Bank reset alone in the design specification and under First cycle after a
reset in *Cirebon-NFC ports and registers*. Four points concern the chip.

* The L1's link logic must be reset by the same ``rst_n``, because the block
  gives the L1 its initial fill credits again only after a core reset.
* A core reset needs no edge of ``rt_sleep_req``. The sequencer starts from
  the synchronized level of the request, sets isolation and the holds from the
  first clock edge of the reset, and ``rt_sleep_ack`` takes the level of the
  request. With the request low, requests are accepted again within 64 cycles
  of the release.
* An APB access to a core-domain register while the core is in reset ends with
  ``pslverr``, in its first access cycle once the slave's view shows the reset,
  two ``pclk`` edges after the reset begins, and after wait states before that.
  The ID register stays readable.
* At power-up, ``rst_n`` must stay low until ``presetn`` has been low for two
  ``pclk`` edges.

A four-state simulation of the final netlists of top-signoff-12 shows no
control output unknown in any of the 652 cycles after reset (``make
netsim-reset``).


Power sequencing
================

The chip's power manager and the block's sequencer exchange a four-phase
handshake on ``rt_sleep_req`` and ``rt_sleep_ack``. The power manager raises
the request only while ack is low and VDD_RT is on, and may cut VDD_RT once
ack is high. It lowers the request only once VDD_RT is good again, and holds
each level of the request until ack has followed it. The sequencer's states
are given under Sequencer in the design specification. Cycles below are
``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - State
     - Action
     - Length
   * - power-down 1
     - ON to DRAIN
     - The request passes the synchronizer and ``reqP_ready`` falls.
     - 2 cycles
   * - power-down 2
     - DRAIN
     - Accepted requests are returned and outstanding misses get their
       fills, with credits flowing, until the block has been empty for four
       cycles.
     - set by the L1's answer time, not bounded by the block
   * - power-down 3
     - DOWN
     - Isolation and the holds are set and the bank resets asserted.
     - 4 cycles
   * - power-down 4
     - OFF
     - The bank clocks stop and ack rises. The regulator may cut VDD_RT.
     -
   * - power-up 1
     - OFF
     - The regulator restores VDD_RT and the power manager lowers the request
       once it is good.
     -
   * - power-up 2
     - UP_RESET
     - The bank clocks run with the bank resets asserted and isolation set.
     - 8 cycles, after 2 for the synchronizer
   * - power-up 3
     - UP_WALK
     - The bank resets are released, isolation and the holds are cleared, and
       each bank clears its tags.
     - 32-cycle walk, until all banks are idle
   * - power-up 4
     - ON
     - Ack falls and ``reqP_ready`` rises.
     -

Ack falls within 64 cycles of the falling request (derived from the
synchronizer, the 8 cycles of UP_RESET and the 32-cycle walk, as under Core
reset alone in the design specification). After a power-up the
bank's initial credits do not reach ``fillB_credit``, because the L1 still
holds the two credits of each bank from before the sleep.

While the banks are off (state OFF, core running, ``test_mode`` 0) the outputs
are held by the top's gates on VDD, whatever the banks' outputs do.

.. list-table::
   :header-rows: 1

   * - Output
     - State while the banks are off
   * - ``reqP_ready``
     - 0
   * - ``retP_valid``, ``retP_beat``, ``retP_data``, ``retP_mask``
     - 0
   * - ``missB_valid``, ``missB_addr``, ``missB_id``
     - 0, clamped
   * - ``fillB_credit``
     - 0, clamped
   * - ``rt_sleep_ack``
     - 1
   * - ``prdata``, ``pready``, ``pslverr``
     - APB works. STATUS shows state code 0 and the banks' idle bits at 0, and
       a BIST_RUN write is ignored.
   * - ``scan_out[3:0]``
     - 0, because they leave bank 3 through its scan clamps, which pass only
       while ``test_mode`` is 1
   * - ``scan_out[4]``
     - follows the last flop of the ``pclk`` chain and carries no function

Request inputs are not taken while ``reqP_ready`` is low. Fill inputs and
``missB_ready`` are held at 0 inside the block, and fills that arrive are lost
without error or credit. The same holds in DOWN, UP_RESET and BIST_RESET,
where isolation is also set, except for ack (0 in DOWN and BIST_RESET,
unchanged in UP_RESET) and the state code in STATUS.

The four-state netlist simulation that forces each bank output unknown while
the banks are off, and then runs the workload and the sleep sequence, found no
unknown at a top output, a flop or an APB read (``make netsim-off`` on the
final netlists of top-signoff-12).


Power intent
============

The UPF of the block states two domains and their supply ports, and names
each bank pin in one isolation strategy. The clamps and holds are AND gates in
the RTL (AND2x2_ASAP7_75t_R through ``nfc_clamp_gate``) on VDD, and the UPF
describes them with isolation strategies at the parent, each controlled by the
pass signal of the gates that it describes, so that no isolation cell is
inserted for them. The clock, reset and ``test_mode`` pins of the banks pass
no such gate, and a strategy without isolation lists them.

.. list-table::
   :header-rows: 1

   * - Domain
     - Elements
     - Supplies
     - States
   * - PD_TOP
     - the top
     - VDD, VSS
     - on
   * - PD_RT
     - ``u_bank0`` to ``u_bank3``
     - VDD_RT, VSS
     - on, off

.. list-table::
   :header-rows: 1

   * - Strategy
     - Applies to
     - Control, active low
     - Clamp
   * - ``clamp_bank0_outputs`` to ``clamp_bank3_outputs``
     - ``lane_ready``, ``port_ready``, ``beat_valid``, ``beat_index``,
       ``beat_data``, ``beat_mask``, ``idle``, ``error``, ``bist_done`` and
       ``bist_fail`` of bank b, at its west edge
     - bit b of ``u_iso/clamp_pass``
     - 0
   * - ``hold_bank0_inputs`` to ``hold_bank3_inputs``
     - ``lane0_*`` and ``lane1_*`` (``valid``, ``addr``, ``slot``),
       ``grant_valid``, ``grant_port``, ``served_ports``, ``bist_start`` and
       ``scan_en`` of bank b, at its west edge
     - bit b of ``u_iso/hold_pass``
     - 0
   * - ``clamp_link0_outputs`` to ``clamp_link3_outputs``
     - ``miss_valid``, ``miss_addr``, ``miss_id`` and ``fill_credit`` of bank
       b, in the east strip
     - bit b of ``u_iso/link_clamp_pass``
     - 0
   * - ``hold_link0_inputs`` to ``hold_link3_inputs``
     - ``miss_ready``, ``fill_valid``, ``fill_id``, ``fill_beat`` and
       ``fill_data`` of bank b, in the east strip
     - bit b of ``u_iso/link_hold_pass``
     - 0
   * - ``clamp_scan_outputs``
     - ``scan_out`` of the four banks
     - ``test_mode``
     - 0
   * - ``hold_scan_inputs``
     - ``scan_in`` of the four banks
     - ``test_mode``
     - 0
   * - ``bank_pins_not_isolated``
     - ``clk``, ``rst_n`` and ``test_mode`` of the four banks
     - none (``-no_isolation``)
     -

Bit b of each pass signal is high while ``test_mode`` is 1 or the
sequencer's isolation or hold flop of bank b (or its copy for the east strip)
is clear. The scan gates take no control from the sequencer, so they pass only
in test mode, with the banks on or off.

The pins without isolation are kept low in other ways while the banks are off.
Each bank clock comes from a clock gate on VDD, which stops it low while the
sequencer's ``bank_clock_enable`` is low. Each bank reset is the sequencer's
``bank_reset_n`` ORed with ``test_mode``, and the sequencer holds
``bank_reset_n`` low while the banks are off. ``test_mode`` enters the banks
without a gate. At 1 it also opens the clamps, the holds and the clock gates
and releases the bank resets, so the chip must keep ``test_mode`` at 0
whenever VDD_RT is off.

The power states are ``banks_on`` and ``banks_off``, with VDD and VDD_RT at
0.70 V when on. Both domains run at the same voltage and no level shifter is
used. No state is retained in the banks while they are off.

The block contains no power switch. The chip's regulator cuts VDD_RT outside
the block, and VDD_RT enters the block only at its bumps.


Test
====

Scan
----

The design has full scan with synchronous resets. Only the six flops of the
reset synchronizers are left out of the chains. Chains 0 to 3 shift on
``clk``, each through a segment of top flops and then through the same chain
of banks 0 to 3. Chain 4 shifts on ``pclk`` through the APB side. The lengths
were counted from the final layouts of top-signoff-12.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Top flops
     - Bank flops
     - Length
   * - 0, 1, 2
     - ``clk``
     - 1,218 each
     - 4 x 1,217
     - 6,086
   * - 3
     - ``clk``
     - 1,238, with the east strip's flops
     - 4 x 1,217
     - 6,106
   * - 4
     - ``pclk``
     - 82
     -
     - 82

Shift uses ``test_mode`` and ``scan_en`` at 1 and both clocks at 10 ns, which
is the timed shift mode. A load of the longest chain takes 6,106 cycles, about
61 us (derived). Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not
a timed mode and has not been simulated. The scan shift simulation passes
through all nine chains, four in the bank and five at the top (``make
netsim-scan`` on the final netlists of top-signoff-12).

Memory BIST
-----------

Memory BIST is started over APB by writing BIST_RUN in CTRL while the
sequencer is in ON. The sequencer drains as for a power-down, runs March C- on
all 50 macros in parallel (642 cycles in each bank), then resets the banks,
which clear their tags again, and returns to ON with ack unchanged at 0.
Requests are blocked meanwhile. STATUS shows the sequence running and the BIST
register holds done and fail for each bank and the top. The registers are
given under APB registers in *Cirebon-NFC ports and registers*, and the
sequence under BIST sequence in the design specification.

BIST passed on all 50 macros in netlist simulation started over APB (``make
netsim-bist`` on the final netlists of top-signoff-12). No fault is planted in
that simulation. The testbench's BIST test on the RTL plants a stuck bit in
three macros and reads the expected fail bits over APB (top-signoff-12).


Open items and estimates
========================

The top's whole sign-off on these layouts (top-signoff-12) gave SIGNOFF OPEN:
28 checks passed, five had nothing to judge, and its die-area goal stayed
open. The bank gave SIGNOFF PASS (bank-signoff-16). The block is therefore not
signed off. The misses that integration inherits are these.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Target
     - Run
   * - top utilization at the start of placement
     - 25.5%
     - 50%
     - top-signoff-12, ``make check-utilization``
   * - die area
     - 86,625 um² (347.976 x 248.94 um)
     - at most 78,000 um²
     - top-signoff-12
   * - cells, bank
     - 31,741 at synthesis
     - about 22,000
     - bank-signoff-16
   * - cells, top
     - 27,992 at synthesis
     - about 17,000
     - top-signoff-12

Both the utilization and the area miss because of the column's width. The
column is 70.2 um wide because about 3,250 nets cross its middle
(top-place-01), while its cells and line-buffer macros would reach 50% in a
column of 39.6 um (derived, see Die in the design specification). Three
attempts missed the target, two with the line-buffer macros at the middle and
at the ends of the column (top-column-01) and one with the return sources
selected by half before the middle (top-column-02).
Whatever the placement, the middle must carry about 2,200 nets, which needs a
column of about 54 um, where the utilization would be 35.3% (derived, see Top
column in the design specification). The cell counts are explained under Cell
counts and bank width in the design specification. Nothing was added or cut
to move them.

Sign-off's static drop analysis reads each bank as one node joined to all of
its supply pin pieces, an ideal conductor, so its top figures on VDD_RT and
VSS (0.19% and 0.91%, top-signoff-12) understate the grid's drop. This stands
in the pending list as a ``tool:`` row. The probe of top-ir-probe-07, which
draws each bank's current at every piece of its pins, gives 1.19% and 1.29%
against the top's share of 1.7%. The section Bumps and supply current above
gives both.

The testbench has known weaknesses: cases that the ports do not show, that
only random traffic reaches, or whose outcome rests on an order or timing that
the specification leaves free. The pending list of the sign-off configuration
gives each one with its test, and one surviving bank mutant that no test can
catch, as far as the RTL was read.

These figures are estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Reason
   * - timing of all paths through a memory macro, at both levels
     - The fakeram views are typical only. The constraints take them with 10%
       derates in place of 5%, and the data macro's clock-to-output time is
       218 ps in its one-corner Liberty.
   * - power (75.3 mW a bank, bank-signoff-16), the supply currents and the
       IR drops
     - They rest on the configured macro power (3.0 mW a 64x256, 1.5 mW a
       64x64 and 0.8 mW a 32x46 macro).
   * - the peak window's activity, and with it the power
     - The window takes one fill beat and one data read per bank and cycle
       (peak-window-01, 0.5 fill lines per bank and cycle in top-signoff-12)
       with hits of one waiter each, so the line buffer is idle in it (see
       Sustained throughput in the design specification).


Hand-off views
==============

``make handoff`` writes the views of both levels from the final layouts into
``build/handoff/``, and ``manifest.csv`` in that folder gives each file's
level, corner or mode, size and the commit it was built from. ``make
handoff-check`` reads every view back, each in a fresh session of the router
or, for the GDS, in KLayout, and fails on a mismatch. The views of the
layouts described here are built and read back in run handoff-06.

.. list-table::
   :header-rows: 1

   * - View
     - Files under ``build/handoff``
   * - GDS
     - ``nfc_top.gds``, ``nfc_bank.gds``
   * - LEF abstract
     - ``nfc_top.lef``, ``nfc_bank.lef``
   * - Liberty (SS, TT, FF)
     - ``nfc_top_{slow,typical,fast}.lib``, ``nfc_bank_{slow,typical,fast}.lib``
   * - netlist
     - ``nfc_top.v``, ``nfc_bank.v``
   * - SPEF
     - ``nfc_top.spef``, ``nfc_bank.spef``
   * - SDC
     - ``nfc_top.sdc``, ``nfc_bank.sdc``, and a wrapper of each for the
       ``func``, ``iso`` and ``shift`` modes
   * - UPF
     - ``nfc_top.upf``
   * - bump map
     - ``bump_map.csv``, with 25 um pads

The top's abstract gives every M9 strap of VDD, VDD_RT and VSS as a supply
pin, and each bump lands on a strap of its own net. The bank's supply pins are
on M6. The Liberty views are estimates, because the SRAM macros have typical
views only, and each says so in its header. They describe the functional
clocks and have no arc to ``scan_out[0]`` to ``scan_out[3]``. The top's views
time ``rt_sleep_ack`` as an ordinary output, without the bound that the
constraints give it. One SPEF serves all three corners, because ASAP7 has a
single set of extraction rules. A mode wrapper must be read after the netlist
and its parasitics, and needs the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``).

The figures in these notes belong to the layouts of commit 5588d75
(bank-signoff-16, top-signoff-12) unless a row names an earlier run, and must
be taken again when the views are built from a later run.
