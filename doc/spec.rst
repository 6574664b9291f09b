================================
Cirebon-NFC design specification
================================

Cirebon-NFC is the tree-node fetch coalescer of one ray-tracing core. It
serves the core's 256 ray slots. Each cycle it takes up to four requests for
64-byte node lines from the traversal unit, merges requests for the same
line, serves them from four cache banks or from the L1, and sends each line
back as two 256-bit beats to the return ports of all slots that wait for it.
The core clock is 900 MHz (1.111 ns). The design is built in ASAP7 with the
platform's standard cells and fakeram macros.

The design has two levels. The bank (``nfc_bank``) is hardened once and
placed four times on the switched supply VDD_RT. The top (``nfc_top``) stays
on VDD. It holds the request steering, the return allocator and crossbar
with the line buffer, the clamps and holds at the bank boundary, the power
sequencer, the APB registers and the BIST controller of the line buffer.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Supply
     - Estimated cells
     - Macros
   * - bank
     - ``nfc_bank``
     - ``u_bank0`` to ``u_bank3``
     - VDD_RT, VSS
     - 22,000 each
     - 12 each
   * - top
     - ``nfc_top``
     - one
     - VDD, VSS
     - 17,000 (about 20,000 expected)
     - 2

The top's units are ``u_steer`` (``nfc_req_steer``), ``u_xbar``
(``nfc_xbar``), ``u_iso`` (``nfc_iso``), ``u_pwr`` (``nfc_pwr_seq``),
``u_apb`` (``nfc_apb``) and ``u_bist`` (``nfc_top_bist``).

The number of in-flight entries per bank is the bank's parameter
``IN_FLIGHT``. It may lie between 32 and 64 and is set to 32, the end of the
range nearest the cell estimate (see Cell counts and bank width). The top has
no such parameter and instantiates the banks without an override, so the
value is changed in the bank alone. Entry numbers are six bits wide at any
setting.

The ports, the registers and the outcome of each case in which requests meet
on one address or resource are given in *Cirebon-NFC ports and registers*.


Function
========

Address map
-----------

A request carries a 26-bit line address and an 8-bit slot number.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - bank
     - ``addr[1:0]``
     - selects one of the four banks
   * - set
     - ``addr[6:2]``
     - one of 32 sets of four ways (128 lines a bank)
   * - tag
     - ``addr[25:7]``
     - 19-bit tag
   * - return port
     - ``slot[7:6]``
     - port p carries the mask bits of slots 64p to 64p+63

Inside the bank a line is named by ``addr[25:2]`` (set in bits [4:0], tag in
bits [23:5]), and a miss carries the same 24 bits. The L1 adds the bank
number. A slot has at most one request outstanding. The traversal unit
guarantees this and the coalescer does not check it.

Nodes are only read. The cache has no write path and is not kept coherent,
and the node data must not change while the banks are on. A bank reset
clears the tags (see Tag walk).

Steering
--------

Each request port has a skid buffer of two entries. In each cycle the head
of each skid buffer is steered to the bank that its address names. A bank
takes up to two requests a cycle on its lanes 0 and 1, chosen round robin
among the ports whose head names it. The first winner goes to lane 0, or
to lane 1 when only lane 1 is ready, and the second to lane 1. A request
passes to the bank when it is presented on a lane whose ``lane_ready`` is
high, and from then on the bank owns it.

Lookup outcomes
---------------

Each lane looks up the tags of its set and the bank's in-flight table in the
same cycle, and compares its line with the other lane's. A request ends in
one of four outcomes.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Outcome
     - Condition
     - Action
   * - merge
     - an open entry holds the line, or the other lane holds the same line
       in this cycle
     - the slot's bit is set in that entry's waiter mask
   * - hit
     - the tag matches and no open entry holds the line
     - an entry is allocated, and the line is ready for return at once
   * - miss
     - no tag matches and no open entry holds the line
     - an entry is allocated, a victim way is chosen, the new tag is written
       and a miss is queued for the L1
   * - replay
     - one of the conditions in the next table
     - the request stays in its lane and is looked up again in the next
       cycle

Merge-or-allocate is decided in one cycle and the tables are written at the
end of it. A request looked up in the next cycle therefore sees the new
entry and merges into it. When both lanes hold the same line, lane 1 takes
the outcome of lane 0. If lane 0 allocates, lane 1 merges into the new
entry, and if lane 0 replays, lane 1 replays with it, so the line is looked
up and fetched once.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Replay condition
     - Request replayed
   * - no entry is free and the request does not merge
     - the request
   * - exactly one entry is free and both lanes would allocate
     - the request on lane 1
   * - the request misses and all four ways of its set are held by active
       entries
     - the request
   * - the lanes hold different lines of one set and either of them misses
     - the request on lane 1, whatever its own outcome
   * - the request misses and the tag stores have no room for its write
     - the request
   * - the slots of both lanes belong to one mask macro while a delayed write
       of that macro is still waiting
     - the request on lane 1

Lane 1 takes the last free entry in any cycle in which lane 0 allocates
nothing. Without this rule a burst that needs every entry never allocates
its last line while lane 0 is idle.

The tag stores have room for a miss on lane 0 while each copy holds fewer
than four pending writes, counting the staging register (see Port budgets
and conflicts), and for a miss on lane 1 while each holds fewer than three,
because a miss on lane 0 in the same cycle takes one place.

The victim is chosen among the ways that no active entry of the set holds,
whatever the entry's state. The first such way that is invalid or fails its
parity is taken. When every such way is valid, the first one at or after a
pointer of the set is taken, and the pointer advances with each miss in the
set. No check may depend on the choice among valid ways. Because lane 1
replays when the lanes hold different lines of one set and either misses,
a lookup sees all entries and all pending tag writes that can change its
set. Two hits on different lines of one set take different ways and change
no tag, and they proceed together.

Each lane holds up to three requests ahead of its lookup stage. A replayed
request goes back to the front of its lane, ahead of newer ones, and is
looked up again in the next cycle unless that lookup is skipped for a tag
write. ``lane_ready`` is a flop. It is high only when the lane keeps a free
place even if the request in the lookup stage replays and the next lookup is
skipped. No request is dropped, and replays are not visible to the top. The
lookup rules that the protocol models needed are stated under Rules for the
specification in *Protocol model check*, and this section follows them.

Entries
-------

An entry holds the line, its way, its state, four quarter-valid bits and an
owed set of return ports. Quarter-valid bit q is cleared at allocation and
set by the first mask write into quarter q. It tells whether slots of port q
wait for the line.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - State
     - Entered
     - Left
   * - free
     - at reset, or when its owed set becomes empty
     - on allocation by a hit or a miss
   * - waiting
     - on allocation by a miss
     - when both beats of its fill are written into the data array
   * - ready
     - on allocation by a hit, or when the fill is written
     - when its first return starts
   * - returning
     - when its first return starts (the closing mask read)
     - when all ports in its owed set have been served

An entry is open, and takes merges, from its allocation until its first
return starts. A request that meets a closed entry of its line is a new hit
and allocates another entry. Two entries may then hold one line. Once its
line is in the data array, an entry is placed in the ready list of each port
whose quarter-valid bit is set. A merge that sets a new quarter adds it to
that port's list. The owed set is the set of ports with waiters that have
not been served. An entry is freed at the end of the cycle in which
``served_ports`` empties its owed set.

Misses, fills and credits
-------------------------

Misses leave in the order of allocation through a queue of ``IN_FLIGHT``
places, with the entry number as identifier, and the L1 answers each with a
fill of two beats against a line credit (see Misses and fills in
*Cirebon-NFC ports and registers*). Each bank has a fill buffer of two lines
at its east end. The bank pulses ``fill_credit`` in two consecutive cycles
just after its tag walk ends, and once each time a line leaves the fill
buffer.

The entry named by a fill is checked in the cycle after its beat 0 arrives.
A buffered beat is written into the data macro of its entry's way in a cycle
in which that macro is not read. Reads win so that the two reads of a
returning line stay back to back. When no read holds the macro, beat 0 is
written in its check cycle, beat 1 in the next cycle, and the credit follows
in the cycle after that. When both beats are written the entry becomes ready
and the line leaves the buffer. A credit that the L1 answers at once
therefore comes back after four cycles (derived: credit, beat 0, beat 1,
write of beat 1).

Two credits over this round trip let a bank take one line every two cycles,
which is also all that the fill port carries at one beat a cycle (derived).
The loop has no slack. The buffer writes one beat a cycle, older line first,
and a beat that a read holds off also holds the beats behind it. Each cycle
in which a read holds the buffer therefore delays the credits of the
buffered lines by a cycle, and the fill port loses a beat that it cannot
make up. A bank whose L1 answers every credit at once takes 2 / T lines a
cycle, where T is the mean credit round trip in cycles as the L1 sees it.

The wait is bounded. A counter counts the cycles in which a buffered beat is
held off by a read, and is cleared whenever the second beat of a line is
written. When it reaches sixteen, the bank starts no new return from the way
of that line until both of its beats are written. A grant meanwhile starts a
line from another way or produces no beats.

A fill whose identifier names an entry that is not waiting for a fill (a
stray fill, including identifiers at or above ``IN_FLIGHT``) is dropped. Its
line still leaves the buffer and returns its credit as a line written at
once does, and the bank pulses ``error`` once for the line. The top keeps a
sticky flag per bank, shown in the ERROR register, and an 8-bit count of the
pulses per bank, which saturates at 255 and is shown in ERRCOUNT.
Writing 1 to a bank's ERROR bit clears both. A pulse in the cycle of that
write sets the flag again and leaves the count at 1, so a count is nonzero
exactly when its flag is set. The bank ignores ``fill_valid`` during its
reset, its tag walk and BIST, and a fill ignored in this way returns no
credit.

The L1's link logic is reset with ``rst_n`` and holds no credits after a
core reset. A bank is also reset alone, at each power-up after sleep and at
the end of BIST, and then pulses its two initial credits again while the L1
still holds the two it was given. The top therefore keeps one flop per bank,
``credits_given``, that only the core reset clears. The first two credit
pulses after a bank reset reach ``fillB_credit`` only while
``credits_given`` is 0, and the second of them sets it, so the pair passes
or is dropped whole. All later pulses pass. Sleep and BIST drain all fills
before the bank reset, and the L1 therefore holds two credits per bank
whenever no fill is in flight.

Returns
-------

Returns are scheduled by return port. A bank keeps one ready list per port
and raises ``port_ready[p]`` while the list of port p is not empty. The
order within a list is free. The bank picks round robin by entry number, one
cycle ahead of the grant.

The top's allocator works one line slot (two cycles) ahead. A free-running
phase flop, cleared by the core reset, splits time into line slots.
Allocation runs in the odd cycles, counted from the release of the top's
synchronized core reset, and grants reach the banks in the even ones, so the
first beat of every line reaches the top in an even cycle. In each slot the
allocator serves the four ports in turn, starting from a first port that
rotates each slot. Each port takes one of the five sources (the four banks
and the line buffer) that has a line for it and is not yet taken, round
robin per port. A bank is told of its port by ``grant_valid`` and
``grant_port`` in a cycle called g below, and gets at most one grant per
slot.

A bank answers a grant for port p by starting the line picked for that list.
The mask read closes the entry, and both beats leave back to back with the
same mask. The mask holds all waiting slots of the entry except those of
ports served by an earlier return. An entry is eligible when it is in the
list and no earlier return of it is still waiting for ``served_ports``. When
no entry of the list is eligible the grant produces no beats.

In the cycle of the first beats, a port is held by its granted source only
if that source produced a beat. Each port that is not held takes the line of
one source with waiters for it, chosen by a pointer over the five sources
that rotates each slot, and keeps that source for the second beat. For each
port still owed after that, the top stores the line in the line buffer if it
can (next section). In cycle g+4 it tells the bank on ``served_ports`` which
ports were delivered, together with the owed ports of a line that it
stored, and the bank removes them from the owed set. The other ports keep
the entry in their ready lists, and a later grant delivers the line to them
with only their slices in the mask.

The rule that each waiting slot receives each beat of its line once, and the
freedom of order on the return ports, are given under Returns in
*Cirebon-NFC ports and registers*.

Multicast and the line buffer
-----------------------------

The line buffer holds 64 lines. Beat 0 and beat 1 of each line are kept in
two 64x256 macros, one read or one write each per cycle. The owed waiters of
a buffered line are kept in flops as a list of up to four slot numbers, with
their ports, and a port's 64-bit mask slice is decoded from the list when
the line is sent. The buffer holds data only, because queues of whole mask
slices for 64 lines would exceed the top's cell budget. Each of the 64 list
rows has its own clock gate and is written with zeros during a core reset.

At most one line is stored per line slot. The candidates are the lines of
that slot with owed ports, taken round robin among their banks. A line is
stored only when a buffer line is free and it has at most four owed waiters,
which are counted in g+3 from the mask that the bank repeats with beat 1.
Beat 0 is written in g+3 and beat 1 in g+4, both from the return register of
the granted port, and the slot numbers are extracted into the list in g+4
and g+5. A line that is not stored keeps its owed ports in its bank.

A stored line is a source for the allocator like a bank, with one ready
indication per port, and is also delivered to other ports with waiters in
the same way. Beat 0 is written in odd cycles and beat 1 in even ones, and a
replay sends beat 1 first, which reads the beat 1 macro in an odd cycle and
the beat 0 macro in an even one. Each macro therefore makes one access a
cycle, and a store never waits for a read. A buffer line is freed when all
ports of its list have been served.

Sustained throughput
--------------------

The targets are four requests accepted per cycle and one beat per return
port per cycle, sustained, with half of the requests merging. They are
measured by the testbench's workload. In it, each port sends one request a
cycle, each bank receives one a cycle on average and at most two, each line
is requested by two slots of one return port, the lines are resident, and
each bank's lines rotate over the four return ports.

The rates follow from the structure above (derived). Four requests a cycle
with half merging allocate two lines a cycle. At two beats a line, four
beats a cycle leave the banks, one per return port. Each bank then allocates
half a line a cycle and sends one beat a cycle. Each bank must therefore be
granted in each line slot. Because the workload rotates each bank's lines
over the ports, the allocator can pair the four banks with the four ports in
each slot, and the line buffer is not needed at this rate. Inside a bank,
one lookup a cycle uses half of the two lanes, the data macros see one read
a cycle out of four macros, and the mask macros see one write a cycle and
half a closing read.

A second window of the workload, the peak window, sets the activity for
power and static IR drop. In it every bank reads one beat and writes one
fill beat in each cycle, which is the data array's peak, while each return
port carries one beat a cycle. Each bank first holds 26 misses, in ways 2
and 3 of sets 0 to 12, with the way-2 lines waiting on the even return ports
and the way-3 lines on the odd ones. Hits with one waiter each then fill
every bank's ready lists for all four ports, so that the allocator grants
each bank the four ports in turn, one a line slot, and a bank reads a filled
line only in a slot whose port matches that line's way. The L1 answers every
credit in the cycle after it sees it. It takes a bank's port in a line slot
to be the one that it saw for that bank on the return ports four line slots
before, or a multiple of four slots before when it saw none then, and sends
a held line of a way that the bank cannot read at that port in either of the
line's two write cycles. Of two such ways it takes the one with more held
lines to spare for the slots that follow, and when there is none it sends
any held line. The window took 0.500 fill lines per bank and cycle, with a
mean credit round trip of 4.00 cycles and 1.000 beats per port and cycle,
over its 52 cycles (run peak-window-01). It cannot be longer, because the
held misses leave six entries for hits, and with 28 held misses the four
entries left did not keep every ready list filled.

The hits of the peak window have one waiter each. A hit with waiters on two
ports finds no second port free at this load, so its second copy goes to
the line buffer, and each replay from the buffer takes a port slot from a
bank. The bank is then granted another port than its turn, reads a filled
line of the way being written, and holds the fill buffer, since reads win.
With such multicast hits the same window took 0.433 to 0.464 fill lines per
bank and cycle (seeds 1 to 3, run peak-window-01). The peak window
therefore gives the data array its peak and leaves the line buffer idle.

``IN_FLIGHT`` sets how far misses can be overlapped. A hit holds its entry
for about six cycles, from its lookup to the answer on ``served_ports``. A
miss holds it for the L1 round trip as well. The 32 entries of the built
bank carry half a line a cycle of misses per bank for a round trip of up to
about 55 cycles, and 64 entries would carry it for about 115 (derived).


Pipeline of a hit
=================

Cycle 0 is the cycle in which a request is transferred on a request port. A
signal of cycle t is stable during cycle t and is sampled at the rising edge
that ends it.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Cycle
     - Unit
     - Action
   * - 0
     - top, request port
     - transfer, written into the port's skid buffer
   * - 1
     - top, ``u_steer``
     - bank select and lane arbitration, transfer on a lane
   * - 2
     - bank
     - lane register, tag read issued on the lane's copy
   * - 3
     - bank
     - tag compare, in-flight and lane-to-lane match, merge or allocate,
       tables written at the end of the cycle
   * - 4
     - bank, top ``u_xbar``
     - ``port_ready`` high, entry picked for its port, grant registered by
       the allocator when cycle 4 is an allocation cycle
   * - 5
     - bank
     - ``grant_valid`` (cycle g), data read of beat 0 and closing mask read
       issued
   * - 6
     - bank
     - data read of beat 1 issued, beat 0 captured in the output register
   * - 7
     - top
     - beat 0 on the bank outputs, crossbar, captured in the return register
   * - 8
     - return port
     - beat 0 on ``retP_*``

The table shows a request whose cycle 4 is an allocation cycle. Its first
beat leaves 8 cycles after the request and beat 1 follows in cycle 9.
Otherwise the grant waits one cycle for the next allocation cycle and the
first beat leaves in cycle 9, which is the target without contention.


Memories
========

Each macro sits behind a wrapper (``nfc_sram_64x256``, ``nfc_sram_32x46``,
``nfc_rf_64x64``) that holds its BIST multiplexer. Inside each wrapper the
macro instance is ``u_macro``. The platform ships no usable simulation model
for fakeram7_64x256 and fakeregfile_64x64, and the project keeps models of
all three macros with the pins of their Liberty. Read data is registered on
the clock edge, and a read of a written word does not return X.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 8 50

   * - Use
     - Macro
     - Bank
     - Top
     - Organization
   * - tags
     - fakeram_32x46
     - 4
     -
     - two copies, one per lane. Each copy is two macros, holding ways 0 and
       1 and ways 2 and 3 of all 32 sets. A way is 23 bits (valid, 19-bit
       tag, parity and two spare bits).
   * - data
     - fakeram7_64x256
     - 4
     -
     - macro w holds way w, addressed by set and beat
   * - waiter masks
     - fakeregfile_64x64
     - 4
     -
     - macro q holds slots 64q to 64q+63, one row per entry, with masked
       writes
   * - line buffer
     - fakeram7_64x256
     -
     - 2
     - beat 0 and beat 1 of 64 buffered lines

Port budgets and conflicts
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Memory
     - Per cycle
     - Conflict rule
   * - tag copy
     - one lookup or one write
     - A new write spends one cycle in a staging register that both copies
       share, and then waits in the copy's store of four pending writes. The
       oldest is written in a cycle in which the lane does not look up. A
       lookup compares the staged and pending writes of its set, the newest
       winning over the array. When the store and the staging register
       hold three or more writes, the lane skips its next lookup, new or
       replayed, and the cycle goes to the oldest write. A write rewrites
       both ways of its row (the macro has no write mask), built from the
       looked-up row and any pending write to that row.
   * - data macro
     - one read or one write
     - Reads win. Fill writes take the free cycles, within the bound given
       under Misses, fills and credits.
   * - mask macro
     - one masked write and one read
     - Two writes into one row in one cycle combine. Of two writes into
       different rows one is delayed by a cycle in a one-write store, and a
       delayed write goes ahead of new ones. The closing read never waits.
       It takes, by forwarding, every write to its row that missed the read
       edge: the last write, the delayed write and writes decided in the
       grant cycle.
   * - line-buffer macro
     - one read or one write
     - Writes and reads of each macro take cycles of opposite parity (see
       Multicast and the line buffer), so they never meet.

A miss writes its tag into both copies. The first write of a mask row after
allocation writes the whole row (the slot's bit set, the others cleared).
Quarters that were not written since allocation read as zero because their
quarter-valid bit is clear. Mask rows are not cleared and are not read as X.

Tag walk and parity
-------------------

Tag contents after power-up are unknown. After each bank reset the bank
clears the valid bits of all 32 rows, one row a cycle in all four tag
macros, and shows ``idle`` low and ``lane_ready`` low until the walk ends.
The parity bit covers the valid bit and the tag. A way whose parity does not
match counts as invalid on lookup, so its line misses and is fetched again,
and the way is the first victim of its set. No error is reported. A line
fetched again after such a miss can stand in two ways of a set, and a lookup
that matches more than one way uses the lowest. Both hold the same data
because nodes are only read.


Bank and top interface
======================

The ports of both levels are listed in *Cirebon-NFC ports and registers*.
This section gives the protocols between a bank and the top. A bank's east
ports (miss and fill) pass through the top's east strip to the pins with
only clamps and holds between, and follow the protocol of the top's miss and
fill ports.

Each bank output is driven by a flop inside the bank, and the bank reset
sets all outputs to 0. The top takes the outputs through clamps and drives
the inputs through holds. These are AND gates that pass while ``test_mode``
is 1 or the bank's isolation or hold flop is clear, except those of
``scan_out`` and ``scan_in``, which pass only while ``test_mode`` is 1.
``clk``, ``rst_n`` and ``test_mode`` pass no clamp or hold (see Power).

Lanes
-----

A transfer on lane L takes place in a cycle in which ``laneL_valid`` and
``lane_ready[L]`` are both high. ``lane_ready[L]`` is a flop and already
allows for the request transferred in its cycle. When it is high in cycle t,
a request presented in t is taken, and its value in t+1 tells whether one
more can be taken in t+1. The top drives the lanes in the same cycle from
its skid buffers and arbitration, knowing ``lane_ready``, and pops the skid
entry on the transfer. It does not raise ``laneL_valid`` on a lane whose
``lane_ready`` is low, and the bank ignores the lane then. Either lane may
carry any request, and two requests to one bank in one cycle use both lanes.

Grants, beats and served ports
------------------------------

``port_ready[p]`` is a flop that is high while the bank has at least one
line in its ready list for port p. It may lag the list by a few cycles.

``grant_valid`` and ``grant_port`` come from top flops through the holds as
a one-cycle pulse in cycle g. Grants fall only in even cycles of the
allocator's phase (see Returns), so grants to one bank are at least two
cycles apart.

The bank answers a grant with beat 0 in cycle g+2 and beat 1 in cycle g+3:
``beat_valid`` high, ``beat_index`` 0 then 1, ``beat_data`` and the same
``beat_mask`` on both beats. Bit s of ``beat_mask`` is set when slot s waits
for the line and has not been served. When nothing is eligible,
``beat_valid`` stays low in g+2 and g+3.

``served_ports`` comes from a top flop and is valid in cycle g+4 only, for
the line whose beat 0 was shown in g+2. Bit p set means that the waiters of
port p were delivered or stored in the line buffer. The bank removes those
ports from the owed set of the entry granted in g at the end of g+4, and
frees the entry if no owed port is left. The entry is not eligible for
another grant before g+5. After a grant that produced no beats the top
drives ``served_ports`` to 0 and the bank ignores it.

Status and BIST signals
-----------------------

``idle`` is a flop. It is high when the tag walk has ended and the bank
holds no active entry, no request in its lanes or lookup stage, no pending
tag or mask write, no return in progress, no queued miss and no buffered
fill.

``error`` pulses for one cycle for each stray fill line.

``bist_start`` is a one-cycle pulse from the top. The bank runs March C- on
all twelve macros in parallel, which takes 642 cycles, and the tag macros
are skipped at addresses above 31. ``bist_done`` rises when the test has
finished and stays high until the next bank reset. ``bist_fail`` is valid
while ``bist_done`` is high. BIST is started only with the bank empty and
traffic blocked.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.111 ns (900 MHz), 10 ns in shift
     - the core domain, the top and, through one clock gate per bank, the
       four banks
   * - ``pclk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - the APB side of ``u_apb``

Each clock gate is an ICG cell behind ``nfc_clock_gate``, with ``test_mode``
on its test enable. Signals cross between the domains only as listed below.
The synchronizers are two-flop ``nfc_sync`` cells.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Signal
     - Crossing
     - Method
   * - ``rt_sleep_req``
     - power manager to ``clk``
     - synchronizer
   * - ``rt_sleep_ack``
     - ``clk`` to power manager
     - level from a flop
   * - APB request
     - ``pclk`` to ``clk``
     - level through a synchronizer, with address, write flag and write data
       held stable while it is high
   * - APB acknowledge
     - ``clk`` to ``pclk``
     - level through a synchronizer, with read data and error held stable
       while it is high
   * - core reset state
     - ``clk`` to ``pclk``
     - ``rst_n`` through a reset synchronizer of the ``pclk`` domain and a
       synchronizer behind it, which the APB reset clears
   * - APB side's view of the core reset
     - ``pclk`` to ``clk``
     - level through a synchronizer

All flops use synchronous resets, because the ASAP7 scan flops have no
asynchronous reset. Only the reset synchronizers (``nfc_reset_sync``) take
the reset pins directly.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Source
     - Behaviour
   * - ``rst_n``
     - pin, core domain
     - asserted asynchronously and released synchronously by
       ``nfc_reset_sync``. Must be held low for at least two ``clk`` cycles
       with the clock running. At power-up it must stay low until
       ``presetn`` has been low for two ``pclk`` edges, so that the APB
       crossing's request is known when the core side leaves reset.
   * - ``presetn``
     - pin, APB domain
     - likewise in the ``pclk`` domain, at least four ``pclk`` cycles with
       the clock running
   * - bank ``rst_n``
     - ``u_pwr``
     - synchronous, asserted for eight cycles with the bank clock running
       before each power-up and after BIST

Core reset alone
----------------

A core reset returns all core-domain flops of the top to their reset values:
the skid buffers, the allocator and its phase flop, the crossbar, the return
registers, the line buffer's lists, the sequencer, ``credits_given``, the
sticky error flags and their counts, and the core-domain registers.
Accepted requests that have not been returned are discarded.

The synchronizer of ``rt_sleep_req`` is not reset, and the sequencer takes
its reset state from the synchronized level of the request. With the request
high the state is OFF. With the request low it is UP_RESET, and the bank
clocks run with the bank resets asserted throughout the core reset. In both
cases isolation and the holds are set from the first clock edge of the
reset, and ``rt_sleep_ack`` takes the level of the request. A core reset
therefore waits for no edge of the request and does not clear isolation onto
banks without power. Ack agrees with the request at once, which completes a
handshake that was in progress, and it never rises while the request is low.
After the release the sequencer goes on from its reset state. With the
request low, requests are accepted again within 64 cycles of the release
(derived from 8 cycles of bank reset and the 32-cycle walk), and ack stays
at 0.

``reqP_ready`` is low in each cycle in which ``rst_n`` is low, including the
cycle in which it falls, because its flop is gated by the synchronized
reset, whose assertion is asynchronous. Return data and masks are 0 from the
first clock edge of the reset, because the reset clears the crossbar's
selects ahead of the return registers. Miss outputs and credits are held at
0 by the clamps, and fills are ignored by the holds. The L1's link logic
must be reset by the same ``rst_n``.

The APB side sees the core reset through its reset synchronizer and the
synchronizer behind it, two ``pclk`` edges after the reset begins. An access
to a core-domain register completes at once with ``pslverr`` while this view
shows reset, and an access pending when it shows the reset also ends with
``pslverr``. A new access is taken up only once the view has been high for
two cycles, because a release that lasts one cycle in the view can have been
sampled just before another short core reset. The ID register stays
readable.

A request raised from the late view can reach the core side just after a
short core reset has ended. After its reset the core side therefore serves
requests only once the APB side's view, synchronized back into the core
domain, has shown the reset and then the release. By then the APB side has
ended every access that it took up before it saw the reset. A write cut by a
core reset thus takes effect only if the core side made it before the reset,
which then clears it. The request synchronizer of the core side is not
reset, and the read data of a served access is kept through a core reset
while the request stays high and cleared once it is low. An access which the
APB side completes in the two cycles before its view shows the reset
therefore returns the data of before the reset.

APB reset alone
---------------

An APB reset returns only the ``pclk`` side of ``u_apb`` to its reset state,
and drops the request of any pending crossing. The core side returns its
acknowledge to 0 by itself. The view of the core reset reads low during the
APB reset, so that the core side also sees a low when an APB reset covers a
core reset, and the APB side takes up no transfer until the view has filled
again, three ``pclk`` cycles after its reset synchronizer releases. The acknowledge synchronizer of the ``pclk``
side resets to 1 and reads high until the true level has passed through, and
the ``pclk`` side keeps ``pready`` low on a new core-domain access until it
sees the acknowledge at 0. No request is therefore raised while the core
side may still hold the previous one. A write cut off by the APB reset may
or may not have taken effect. The core-domain registers keep their values,
and traffic, the sequencer and the banks are not affected.

Bank reset alone
----------------

A bank is reset only by the sequencer, in UP_RESET and BIST_RESET, and its
reset is also held while it is off. It loses its entries, its fill buffer
and its miss queue, which the sequencer has drained before, and it runs the
tag walk after the reset. During the bank reset isolation and the holds are
set, and the top sees all bank outputs at 0. Requests stay blocked at the
request ports until the sequencer reaches ON, and the bank's initial credits
after the walk are filtered as described under Misses, fills and credits.
The APB side works throughout, and STATUS shows the sequencer's state.

No port accepts a transfer while the logic behind it is in reset or off.
``reqP_ready`` and ``lane_ready`` are low, fills are ignored and carry no
credit, and an APB access to a core-domain register completes with
``pslverr``.


Power
=====

The banks share VDD_RT, which the regulator cuts when no ray tracing runs.
The top stays on VDD. AND gates on VDD in the top clamp the bank outputs to 0
while isolation is set and hold the bank inputs at 0 while the holds are set,
as they are whenever the banks are off. The gates of the scan chains
(``scan_out`` and ``scan_in`` of each bank) are controlled by ``test_mode``
alone and pass only while it is 1. The bank clock, reset and ``test_mode``
pins have no such gate. The clock gates stop the bank clocks low, the
sequencer holds the bank resets asserted, and the chip keeps ``test_mode`` at
0 while VDD_RT is off. The UPF states the two domains and the supply ports,
describes each group of gates with an isolation strategy without adding
isolation cells, and lists the clock, reset and ``test_mode`` pins of the
banks without isolation.

Each clamp and hold is one AND2x2_ASAP7_75t_R of the cell library, placed in
the RTL through ``nfc_clamp_gate``, and synthesis keeps every one as its own
cell. The gates of a bank's west pins are kept in a strip at that bank's
west edge, and those of the miss and fill pins lie in the east strip. The
sequencer drives the clamps and holds of bank b from bit b of its isolation
and hold registers (``iso``, ``hold``), and the gates in the east strip from
bit b of a copy of each (``link_iso``, ``link_hold``), to split the fanout.
The scan gates take no control from the sequencer.

While ``test_mode`` is 1, isolation, the holds and the bank resets are
forced inactive, the bank clock gates are enabled and the scan gates pass, so
the scan chains run through the banks.

Sequencer
---------

``u_pwr`` runs a four-phase handshake with the chip's power manager on
``rt_sleep_req`` and ``rt_sleep_ack``. The state code is shown in STATUS.

.. list-table::
   :header-rows: 1
   :widths: 14 5 5 5 8 10 10 8 35

   * - State
     - Code
     - Iso
     - Hold
     - Bank clock
     - Bank reset
     - Requests
     - Ack
     - Next
   * - OFF
     - 0
     - 1
     - 1
     - off
     - asserted
     - blocked
     - 1
     - UP_RESET when the synchronized request is low. After a core reset the
       state is OFF or UP_RESET by the level of the request.
   * - UP_RESET
     - 1
     - 1
     - 1
     - on
     - asserted
     - blocked
     - held
     - UP_WALK after 8 cycles
   * - UP_WALK
     - 2
     - 0
     - 0
     - on
     - released
     - blocked
     - held
     - ON when all four banks show ``idle``, with ack 0
   * - ON
     - 3
     - 0
     - 0
     - on
     - released
     - accepted
     - 0
     - DRAIN when the request rises, or when BIST_RUN is written
   * - DRAIN
     - 4
     - 0
     - 0
     - on
     - released
     - blocked
     - 0
     - DOWN, or BIST when draining for BIST, once drained
   * - DOWN
     - 5
     - 1
     - 1
     - on
     - asserted
     - blocked
     - 0
     - OFF after 4 cycles, where ack rises
   * - BIST
     - 6
     - 0
     - 0
     - on
     - released
     - blocked
     - 0
     - BIST_RESET when all five BIST controllers are done
   * - BIST_RESET
     - 7
     - 1
     - 1
     - on
     - asserted
     - blocked
     - 0
     - UP_WALK after 8 cycles

Ack is held at its level in UP_RESET and UP_WALK, which is 1 after OFF and 0
after BIST_RESET or a core reset with the request low. A sleep request that
rises in UP_RESET or UP_WALK is served from ON, which then lasts one cycle,
and requests can be accepted in it. Requests are accepted only in cycles in
which the state is ON. Credits pass in each state in which isolation is
clear, subject to the initial-credit filter.

The drain is complete when all of these have held for four consecutive
cycles:

* all skid buffers are empty
* the crossbar is idle: no grant, replay, return or ``served_ports`` in
  flight, and the line buffer empty with no line being stored
* all four banks show ``idle``

The drain counts requests in transit as well as entries. A request accepted
in the last cycle of ON is in a skid buffer or a lane, and ``idle`` falls
within two cycles of its lane transfer, inside the four-cycle window. The
drain then waits for its return.

Power-down and power-up
-----------------------

For power-down the power manager raises ``rt_sleep_req`` while ack is low.
The sequencer blocks requests, drains, and in DOWN sets isolation and the
holds and asserts the bank resets. The bank clocks stop in OFF, where ack
rises, after which the regulator may cut VDD_RT. For power-up the power
manager restores VDD_RT and lowers the request once VDD_RT is good. The
sequencer runs the bank clocks with the bank resets asserted for eight
cycles, releases them and clears isolation and the holds, so that the tag
walk and ``idle`` are visible, and lowers ack in ON once all banks are idle.
The power manager must hold the request at each level until ack has followed
it.

BIST sequence
-------------

A write of BIST_RUN in ON starts a BIST sequence and clears the BIST
register. The sequence passes through the same drain as a power-down, and a
sleep request in the same cycle wins. Credits keep flowing during the drain,
and all outstanding misses get their fills and all entries are returned
before the memories are touched (see rule 15 under Rules for the
specification in *Protocol model check*). The sequencer pulses
``bist_start`` to the four banks and ``u_bist`` as it enters BIST, with
isolation clear and traffic blocked, and waits for all five to be done,
collecting their results in the BIST register. Results are collected from
the second cycle of BIST, because ``u_bist`` shows the flags of its previous
run until its start pulse has cleared them. BIST_RESET then holds the
bank resets, isolation and the holds for eight cycles, and the banks rerun
the tag walk. The sequence ends in ON with ack unchanged at 0. A write of
BIST_RUN in any other state is ignored. A sleep request that arrives during
a BIST sequence is served from ON after the sequence ends.

Modes
-----

Timing is signed off in three modes at both levels.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mode
     - Conditions
     - Timed
   * - func
     - banks on, ``test_mode`` 0, isolation and holds clear
     - ``clk`` at 1.111 ns, ``pclk`` at 10 ns
   * - iso
     - banks isolated, ``test_mode`` 0
     - the top with its clamps and holds asserted. At the bank level, the
       bank powered with all lane, grant, served-port and fill inputs held
       at 0.
   * - shift
     - ``test_mode`` 1, ``scan_en`` 1
     - ``clk`` and ``pclk`` at 10 ns, with isolation, holds and bank resets
       held inactive by case analysis on ``test_mode``


Test
====

Memory BIST
-----------

Each bank has one March C- controller that tests its twelve macros in
parallel (see Status and BIST signals), and ``u_bist`` tests the two
line-buffer macros in parallel in the same way. All work through the BIST
ports of the wrappers. The two-port mask macros are written through the
write port and read through the read port, which tests both ports. The BIST
register shows done and fail for each bank and the top.

Scan
----

The design has full scan. The reset synchronizers are the only flops left
out of the chains. Each bank has four chains (``scan_in[3:0]``,
``scan_out[3:0]``). Top chain i (0 to 3) runs through a segment of top flops
and through chain i of banks 0 to 3. Chain 4 holds the ``pclk`` flops. Scan
flops are swapped in after the floorplan and stitched by location after the
first global placement.

In the RTL each bank ties its ``scan_out`` low. The top already wires
``scan_in[3:0]`` into bank 0, each bank's ``scan_out`` into the next bank and
bank 3's into ``scan_out[3:0]``, each link through the scan gates of the
banks, AND gates that only ``test_mode`` opens. ``scan_out[3:0]`` therefore
reads 0 while ``test_mode`` is 0, and until scan insertion also in test mode.
``scan_out[4]`` is tied low. The top's own segments are stitched in after
placement, those of chains 0 to 3 between their ``scan_in`` pins and bank 0's
gates.


Floorplan
=========

The die is a rectangle of 345.924 x 247.050 um (1.40:1). The four banks are
horizontal stripes 60.48 um tall, stacked from bank 0 at the south to bank 3
at the north, and the top is a column 70.2 um wide on the west side with a
strip 4.32 um wide on the east side. The die's width follows from the
bank's, and it is derived again from each bank synthesis (see Die).

::

   +----------+-------------------------------------------------+---+
   |          | bank 3   front end | data macros 0-3 | fill, miss |   |
   |   top    +-------------------------------------------------+ e |
   |  column  | bank 2                                          | a |
   |          +-------------------------------------------------+ s |
   | req, ret | bank 1                                          | t |
   |  xbar,   +-------------------------------------------------+   |
   |  buffer  | bank 0                                          |   |
   |          |                                                 |   |
   +----------+-------------------------------------------------+---+
   clk at the SW corner, APB, handshake and test pins on the south edge

Each bank stripe meets the top column with its west edge (lanes, beats, grants
and control) and the east strip with its east edge (miss and fill), so no
signal crosses a bank from east to west. This matters because over the banks
the top's grid takes M7 to M9, which leaves the top no routing layer there
(see Routing layers and power grid). The column holds the request steering,
the allocator and crossbar, the return registers next to their pins, the
line-buffer macros at its south and north ends, the clamps at each bank's west
edge, and APB and the sequencer near the SW corner. The east strip holds the
clamps and holds of the miss and fill ports. Their controls reach it through a
channel between banks.

Inside a bank the front end (tags, masks, in-flight table and return logic)
is at the west end, the four data macros stand in a row, and the fill buffer
and miss queue are at the east end. The data macros are mirrored in pairs to
face their pin edges across shared channels. Macros are not rotated, because
fakeram pins are on M4. Channels are at most 12 um.

Stripe height
-------------

The stripe height is set by the wires that cross the data row. Over a data
macro M1 to M4 are blocked and M5 is vertical, so only M6 runs east to west,
and the bank's M6 straps are kept off the data row but for one pair across
its middle, which feeds the data macros (see Static IR drop). The first derivation,
from the read and fill buses and about 65 other nets, gave 577 wires across
the middle macros, which a 54 um stripe would carry.

The global routes of the bank at ``IN_FLIGHT`` 64 (runs bank-groute-54 and
bank-groute-65, record bank-groute-01) found 1,684 nets across way 1 and
1,509 across way 2. Synthesis had mapped the read multiplexer to AND-OR
cells that span both macro pairs, and the front end, twice its planned
size, spilled into the channels.

.. list-table::
   :header-rows: 1

   * - Run
     - Stripe (um)
     - M6 use
     - Total overflow
     - WNS (ps)
   * - bank-groute-54
     - 54.0 x 355.8
     - 95.7%
     - 75,245
     - -110.3
   * - bank-groute-65
     - 64.8 x 296.4
     - 91.5%
     - 66,351
     - -88.0

The stripe was therefore made 64.8 um (240 rows) tall. At ``IN_FLIGHT`` 32 the
read multiplexer is one select per pin channel, and the logic that belongs at
a channel's pins is placed in a region over that channel: the read pair, the
two macros' BIST multiplexers and comparators, and in the first channel the
beat data register. The strips beside ways 1 and 2 are kept free of other
logic. The early global route then overflows by 2,649 tracks, and detailed
routing finishes with no violation (record bank-route-02).

A stripe of 64.8 um makes the die 1.24:1, so three shorter stripes were
tried at 60.48 um (224 rows), which brings the die to 1.40:1 (records
bank-aspect-01 to bank-aspect-03). The overflow on the shorter stripe sits
at the mask macros' pin edges, not across the data row. With the lane logic
west of the tags held at its 15.39 um, the bank's extra length widens the two
mask channels up to 12 um and opens the rest between the tags and the masks.

.. list-table::
   :header-rows: 1

   * - Run
     - Stripe (um)
     - Early overflow
     - Placed WNS (ps)
     - Die
   * - bank-stripe-64.8
     - 64.8 x 251.3
     - 3,352
     - +24.9
     - 1.24:1
   * - bank-aspect-03
     - 60.48 x 269.2
     - 2,936
     - +65.4
     - 1.40:1

The stripe is 60.48 um tall.

Cell counts and bank width
--------------------------

The first syntheses came out over the estimate at both levels.

.. list-table::
   :header-rows: 1
   :widths: 28 16 22 20 14

   * - Level
     - Estimate
     - Synthesized
     - Run
     - Over the estimate
   * - bank, ``IN_FLIGHT`` 64
     - 22,000
     - 42,398 (5,605 um²)
     - bank-synth-01
     - 93%
   * - bank, ``IN_FLIGHT`` 32
     - 22,000
     - 29,750 (3,997 um²)
     - bank-synth-02
     - 35%
   * - top, banks as black boxes
     - 17,000 (about 20,000 expected)
     - 27,569
     - recorded with bank-synth-01
     - 62%
   * - whole design (derived)
     - about 105,000
     - 146,569
     - four banks at 32 and the top
     - 40%

The entry table, the per-entry return state and the miss queue scale with
``IN_FLIGHT``, which is why the bank is built with 32 entries. The line
buffer's owed-waiter lists and their replay logic are about half of the top.
Nothing was added or cut to move the counts. The mean cell area of the bank
at ``IN_FLIGHT`` 32 is 0.134 um² (derived).

The bank's width is derived by the floorplan from the synthesized netlist at
the starting utilization of 53%, counted over the core area that the macros
leave free. Each plain flop is counted at the size of the scan flop that
replaces it after the floorplan:

   core width = (macro area + (cell area + scan growth) / 0.53) / core height

The twelve macros take 7,433.1 um² (LEF: 33.25 x 46.8 um per data macro,
6.08 x 11.2 um per tag macro and 8.36 x 28.0 um per mask macro). The core
keeps one row of 0.27 um from the stripe's north and south edges and 1.08 um
from its west and east edges, so the stripe of 60.48 um has a core height of
59.94 um. The netlist of the final layouts has 30,965 cells with 4,188.7 um²
of area, and its 4,868 scan flops add 354.9 um² (synthesis and floorplan of
top-route-09). The core is then (7,433.1 + 4,543.6 / 0.53) / 59.94 = 267.03 um
wide, or 267.084 um in whole sites of 0.054 um, and the bank is 269.244 um
wide (derived). At the start of placement the bank holds 4,566 um² of cells
on the 8,576 um² that the macros leave free, which is 53.2% (top-route-09,
``make check-utilization``). At ``IN_FLIGHT`` 64 the stripe was 296.4 um long
(bank-groute-65).

Die
---

The die is derived again after each bank synthesis, from the bank's
abstract, with margins of 1.08 um between the die and the core. Each bank's
south edge lies on the common grid of the M4 and M6 tracks, which is 0.192 um
(four M4 pitches of 0.048 um and three M6 pitches of 0.064 um), so that the
bank pins lie on the top's tracks. Bank 0 is therefore placed at y = 1.152 um,
the first step of that grid above the core's south edge at 1.08 um, and the
other banks follow at a pitch of h + c. The outline is:

   width W = 1.08 + 70.2 + w + 4.32 + 1.08 = w + 76.68

   core height = 0.27 x (rows that hold 0.072 + 4 h + 3 c)

   height H = core height + 2 x 1.08

Here w is the bank's width, h its height of 60.48 um and c the channel
between stripes. The core height is the least whole number of 0.27 um rows
that holds the 0.072 um below bank 0, the four stripes and the three
channels. The channel is a whole number of 0.192 um steps and is chosen to
bring W / H nearest to 1.4. It is at least 0.54 um, which carries the clamp
and hold controls to the east strip, and at most 12 um. The bank of the
final layouts is 269.244 um wide (see Cell counts and bank width), which
makes W 345.924 um. The channel then comes to 0.96 um (five steps) and the
stripe pitch to 61.44 um (320 steps). The gap below bank 0, the stripes and
the channels take 0.072 + 4 x 60.48 + 3 x 0.96 = 244.872 um, which 907 rows
hold in 244.89 um, so H is 247.050 um. The die is 345.924 x 247.050 um,
which is 85,461 um² and 1.40:1 (derived, and the top's floorplan of
top-route-09). A channel of six steps (1.152 um) would give 910 rows and
1.396:1.

.. list-table::
   :header-rows: 1

   * - Bank
     - West edge (um)
     - South edge (um)
     - Steps of 0.192 um
   * - ``u_bank0``
     - 71.280
     - 1.152
     - 6
   * - ``u_bank1``
     - 71.280
     - 62.592
     - 326
   * - ``u_bank2``
     - 71.280
     - 124.032
     - 646
   * - ``u_bank3``
     - 71.280
     - 185.472
     - 966

The banks' west edges lie on the column's east edge at 1.08 + 70.2 = 71.28
um, and their east edges at 340.524 um leave the strip of 4.32 um to the
core's east edge at 344.844 um (top-route-09).

The outline goals of the specification follow from the starting
utilizations. A bank is 269.244 x 60.48 = 16,284 um², under its goal of
16,500 um². At the top the targets call for a core that holds the four banks
(65,136 um²), the two line-buffer macros (2 x 33.25 x 46.8 = 3,112 um²) and
twice the top's cell area at 50%. The top has 4,226 um² of cells at the
start of placement (top-route-09), so the core holds 65,136 + 3,112 + 2 x
4,226 = 76,700 um². At the core height of 244.89 um that core is 313.20 um
wide, which leaves 39.6 um for the column beside the bank's 269.244 um and
the strip's 4.32 um. With its margins the die is then 315.36 x 247.05 =
77,910 um², under the goal of 78,000 um² (derived). The die as built is
85,461 um², over the goal, because the column is 70.2 um wide for the wires
that cross its middle (see Top column), and the miss is listed.

Top column
----------

The column is sized by the north-south wires that cross its middle rather
than by its cells. The global routes of the top against a dummy bank view of
270 x 54 um (run top-column-65, record top-column-01) found about 2,900 such
nets, against about 1,930 first derived, because every beat and mask bit of
a bank reaches all four return ports, and the lanes and line-buffer reads
add to them. The line-buffer macros were moved from the middle of the column
to its two ends, which keeps the middle's full width for M3.

.. list-table::
   :header-rows: 1

   * - Column (um)
     - Line-buffer macros
     - Total overflow
   * - 50.22
     - middle
     - 107,630
   * - 60.48
     - ends
     - 4,253
   * - 64.80
     - ends, scan stitched
     - 48

Against the placed bank's abstract (record top-place-01) 2,917 nets crossed
the middle of a 64.8 um column, with 1,031 tracks of overflow, and 3,250
crossed a 70.2 um column, with 170 tracks over the router's derated capacity
alone. The column is therefore 70.2 um wide.

The top's grid over the column has six M7 pairs, with straps 0.544 um wide
and 0.32 um apart every 10.8 um, and 13 M5 pairs, with straps 0.216 um wide
and 0.072 um apart every 5.4 um. Across the middle of the column they leave
these vertical tracks (derived):

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch (um)
     - Width of the straps (um)
     - Tracks left
   * - M3
     - 0.036
     - none
     - 1,950
   * - M5
     - 0.048
     - 13 x 0.504 = 6.552
     - 1,326
   * - M7
     - 0.064
     - 6 x 1.408 = 8.448
     - 964
   * - total
     -
     -
     - 4,240

The early global route derates each layer by 0.25, which leaves 3,180
tracks, 70 fewer than the 3,250 nets of top-place-01. The cut therefore has
no margin in the global route, and the router has to find the rest in
detailed routing. On the final layouts of top-route-09 the global route ended
with a total overflow of 2,354 tracks over the die, against 3,929 on the
earlier layouts of top-route-07, and detailed routing finished with no
violation. The nets across the middle were not counted on these layouts.

The top's utilization is its standard-cell area over the core area that the
banks and the line-buffer macros leave free. That area is 15,937 um², of
which the column gives 14,079 um² after its macros, and the east strip, the
channels and the gaps south of bank 0 and north of bank 3 give 1,858 um².
At the start of placement the top holds 4,226 um² of cells, which is 26.5%,
and in the final layout 4,901 um², which is 30.8% (top-route-09,
``make check-utilization``). At 50% the same cells need 8,452 um² of free
area. The column would then have to give 8,452 less 1,858 um², or 9,706 um²
with its macros, which at the core height of 244.89 um is a column of
39.6 um (derived). The top misses the 50% target, and the miss is listed.

A third attempt had each return port select among banks 0 and 1 with the beat
0 macro, and among banks 2 and 3 with the beat 1 macro, before the middle, and
the store mask likewise. That took the nets across the middle of the 70.2 um
column from 3,222 to 2,848 and the early overflow from 5,466 to 1,033 tracks
(record top-column-02). Whatever the placement, the middle must carry one
321-bit bus per far port, the line-buffer writes to the far macro, the store
mask and the far requests, about 2,200 nets (derived). The column carries
about 41 such nets per um, so it cannot be narrowed below 2,200 / 41 = 54 um.
At 54 um the free area is 11,970 um² and the top's utilization 35.3%, while
50% needs 39.6 um (derived, with the cell area and core height above). The
change is not part of the design, since it leaves the target missed and came
after the RTL freeze. The target is missed with this crossbar and pin order,
after three attempts.

Pins
----

The request and return pins are on the west edge, from south to north in the
traversal unit's order: req0, ret0, req1, ret1, req2, ret2, req3, ret3
(1,432 pins). The miss and fill pins of each bank are on the east edge at
that bank's height (297 pins a bank). APB, the power handshake and the test
pins are on the south edge, and ``clk`` enters at the SW corner from the
GPU's clock spine. A bank has 610 pins on its west edge and 297 on its east
edge, on M4 and M6. Both levels lay their M4 and M6 tracks out from their own
origin, and each bank's origin lies on the 0.192 um grid (see Die), so the
bank pins lie on the top's tracks.

Routing layers and power grid
-----------------------------

The banks route on M1 to M6, with their grid on M1 to M6 and supply pins on
M6. The top routes on M1 to M7. Its grid has rails on M1 and M2, pairs on M5
and M6 in the column and the east strip, and straps on M7 to M9 above, with
bumps on M9 at 50 um pitch: VDD_RT and VSS over the banks, VDD and VSS over
the top column, and VDD straps reaching the east strip.

Over the banks the top's grid takes M7 to M9. Each bank's outline carries its
own VDD_RT and VSS straps on M7, 0.544 um wide and 0.072 um apart, in 220
pairs at a pitch of 1.232 um. Near the bank's north and south edges the straps
of one net stop up to 4.6 um short (top-route-09). Elsewhere the straps leave
no signal track between them, and only 0.072 um at the bank's west edge and
0.668 um at its east edge are free of them (derived). No top signal crosses a
bank, and the controls of the east strip run in the channels between banks on
M5 and M6. In the routed top of top-route-09 the only signal wires on M7
inside a bank's outline are the clock wires of the skew buffers of banks 0 to
2, each 0.56 um long in the gap at the bank's northwest corner.

The east strip lies outside the banks' outlines and has a grid of its own. A
VDD and VSS pair on M7, with straps 0.544 um wide and 0.32 um apart, runs the
length of the strip at x = 344.176 and 345.04 um (top-signoff-12). The column's M5 pairs
continue into the strip, with one pair at x = 343.68 and 343.97 um, and M6
straps every 5.4 um join the M5 pair to the M7 pair. The strip's rails reach
the M5 pair through stacked vias. The M7 pair meets the VDD pieces of M8 over the strip,
and an M9 VDD strap of its own runs over its middle under the last column's
middle bump. After the grid is built, every shape of VDD, VSS and VDD_RT is found
connected (top-route-09).

Static IR drop
--------------

The limit is 3% of the supply on VDD, VDD_RT and VSS at 1.25 times the power
of the peak workload, at the slow corner (0.63 V). Drops in the bank and in
the top add, and the limit is shared between them. Sign-off measures the
drop at the workload's power, so its limits are the shares divided by 1.25.
The first split gave the bank 1.0% and the top 2.0%. The bank then measured
0.52% (bank-signoff-05), and the shares were moved to 0.875% and 2.125%,
because the top's grid carries the current of all four banks from the bumps
down to their M6 pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at 1.25 x peak
     - Limit at workload power
   * - bank
     - 0.875% (5.5 mV)
     - 0.7% (4.4 mV)
   * - top
     - 2.125% (13.4 mV)
     - 1.7% (10.7 mV)

Inside a bank the data macros take their supply from the M5 straps over
them, which the M6 pairs feed. With M6 pairs only in the strips beside the
data row, the current ran 23 um on M5 to the middle of the macros and the
bank's drop reached 2.24% (record bank-route-01). One M6 pair therefore also
crosses the middle of the data row.

The bank's M5 straps, 0.216 um wide, stand in pairs every 1.8 um. At 2.7 um
the channel between data macros 0 and 1, which holds their read logic and
the return path's beat multiplexer, dropped 0.72% on VSS in the peak window,
where those two ways give every hit's reads (record peak-window-01). Denser
M5 shortens the rails' way to a strap and adds cuts across the whole
channel, and more M6 over the data row would take tracks from the read and
fill buses. The pairs take 24% of M5.

The top's grid is sized for the banks' current. Each bank draws 74.9 mW at
the workload's peak (bank-signoff-11), which is 119 mA at 0.63 V, so VDD_RT
carries 476 mA and VSS the same plus the top's own 41 mA (25.6 mW,
top-signoff-07). The bump map has 35 bumps at 50 um pitch with 25 um pads,
in five rows centred on the die and seven columns counted back from the
core's east edge, so that the last pad ends at the edge. One column then
falls over the top's column and carries VDD in rows A, C and E and VSS in
rows B and D. The six columns over the banks carry VDD_RT and VSS in turn,
from VDD_RT in row A of the first, which stands 11 um from the banks' west
ends, except the middle bump of the last column, which feeds the east
strip's VDD. That gives 15 VDD_RT and 14 VSS bumps over the banks, about 32
mA a bump on VDD_RT and 34 mA on VSS. Each bump feeds every M9 strap of its net that lies wholly
under its pad.

The columns were first counted from the core's west edge, two of them over
the top's column, and the first column over the banks stood 42 um from
their west ends. With the banks' current spread over their pins the top then
dropped 1.65% on VDD_RT at the west end of bank 2, 57 um from the nearest
VDD_RT bump, of which the cuts down to the bank took 0.35 mV and M7 to M9
the rest (record top-grid-02). M8 and M9 cannot be made denser, since the
kit's rules ask for 1 um beside any edge of 1 um or more and allow at most
2 um of width, so the bumps were moved towards the west ends instead. The
grid builder leaves out the first M9 strap of the pairs over the banks, and
no bump counts on it.

Over the banks no top signal can use M7 to M9, so those layers carry VDD_RT
and VSS:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps over the banks
     - Share of each net
     - Resistance of each net
   * - M9 (vertical)
     - 2 um, 1 um apart, VDD_RT and VSS in turn
     - 33%
     - 1.2 ohm/sq
   * - M8 (horizontal)
     - 2 um, 1 um apart, VDD_RT and VSS in turn
     - 33%
     - 1.4 ohm/sq
   * - M7 (vertical)
     - 0.544 um, 0.072 um apart, in each bank's outline
     - 44%
     - 0.9 ohm/sq

Each layer has 0.40 ohm/sq, and a V6 or V7 cut 8.2 ohm. Vertically M7 and M9
together give 0.52 ohm/sq a net, horizontally M8 gives 1.4 ohm/sq. The
current of a bump spreads from its pad, of radius 12.5 um, to halfway
towards the next bumps of its net, which stand 70.7 um apart on the
alternating grid. As a sheet of sqrt(0.52 x 1.4) = 0.85 ohm/sq, that costs
about 32 mA x 0.85 / 2 pi x ln(35 / 12.5), or 4.5 mV (0.7%), on top of which
come the vias down to M6 (derived). The grid aims at about 1.3% so that the
repairs and the final power leave margin. VDD reaches the miss and fill gates
in the east strip, about 1.3 mA at the peak, from a bump of its own (see
below).

That estimate holds for a bump inside the array. The array does not reach
every corner of the banks. The farthest point of a bank from a VDD_RT bump
is 62.1 um away, at the southeast corner of bank 0, and the farthest point
from a VSS bump is 65.0 um away, at the southwest corner of bank 0 (derived
from the bump map). If a bump carried its whole share out to that distance,
the same formula would give 6.9 mV (1.1%) on VDD_RT and 7.6 mV (1.2%) on VSS
(derived). It is a bound, not the figure of the design, because the banks
draw their current over their whole area and the bumps near the edges carry
less than the mean.

The drop analysis gives each supply pin of a hardened block one node, joins
it through 0.001 ohm to a node on every shape of the pin, and draws the
block's whole current at that node (record top-ir-probe-01). With the bank's
M6 straps as whole shapes, 268 um long, each strap joined that node only at
its middle, and the current ran sideways along 0.288 um of M6. The bank's
abstract gives its supply straps as pieces of at most 5 um, the same metal,
so that the pin's node reaches every 5 um of each strap. The analysis then
reads each bank as an ideal conductor between its 346 pieces of each net,
which the bank is not.

Sign-off solves the grid of the final layout with M7 to M9 at 0.401 ohm/sq,
a V6 or V7 cut at 8.2 ohm and a V8 cut at 6.3 ohm, feeds each net at the
points of its bumps, and spreads each bank's power over the pieces of its
supply pins. Because the analysis reads each bank as an ideal conductor
between those pieces, its VDD_RT and VSS figures lie well below the hand
estimates above. A probe (``make probe-ir-pieces``, record top-ir-probe-01)
makes each piece of the bank's supply pins a pin of its own in a copy of the
abstract, so that each bank's current is drawn in equal parts at its 346
pieces, and runs sign-off's drop check alone on it. On the peak window at
one fill beat a cycle (top-signoff-11 and top-ir-probe-05, commit 8971ed1,
bank 75.3 mW):

.. list-table::
   :header-rows: 1

   * - Net
     - Sign-off, ideal bank
     - Probe, spread load
     - Worst node under the probe
     - Bank's own drop (bank-signoff-15)
     - Sum at 1.25 times
   * - VDD_RT
     - 0.19%
     - 1.19% (7.47 mV)
     - north edge of bank 3, (134.7, 244.1) um
     - 0.47%
     - 2.08%
   * - VSS
     - 0.84%
     - 1.34% (8.45 mV)
     - east strip, under the last column's middle bump, (345.0, 130.1) um
     - 0.47%
     - 2.27%
   * - VDD
     - 0.90%
     - 0.90% (5.64 mV)
     - an output buffer at the column's west edge, (1.3, 156.3) um
     -
     - 1.12%

The top keeps 0.36% of margin under its share of 1.7% on VSS and 0.51% on
VDD_RT. The probe's figures are the ones that the integration notes give.

Under the probe 64% of each bank's pin pieces lie in its west 100 um, the
front end, so about 300 mA of VDD_RT enters over bump columns 2 and 3, and
the banks' north and south edges there stand 50 um from the nearest VDD_RT
bump, so that their current runs on M8. With two VDD straps in eight on M8,
which had been added for the east strip, VDD_RT had three straps in eight
and the probe gave 1.56% at the north edge of bank 3 (top-ir-probe-04,
commit 8210311). Across the banks VDD fed only the east strip, about 1.3 mA.
M8 therefore carries VDD_RT and VSS in turn over the whole core. West of the
banks and over the east strip VDD takes the VDD_RT tracks, stopping 1 um
short of the banks' edges, with vias to the VDD straps on M7 and M9. The
strip has a 2 um VDD strap of its own on M9, fed by the middle bump of the
last column, which carries VDD in place of VSS. The worst VSS node is then
in the east strip under that bump. In release 1.0 the top dropped 1.65% on
VDD_RT under the probe (top-ir-probe-01), and with one VDD strap in seven on
M8 its VDD reached 1.885% at the north end of the east strip
(top-signoff-07).

The power rests on the macro figures of the sign-off configuration (3.0 mW
per 64x256, 1.5 per 64x64, 0.8 per 32x46), and is an estimate, because the
SRAM views are typical only. The peak window takes one fill beat per bank
and cycle (see Sustained throughput).


Clock tree
==========

``clk`` enters at the SW corner. Its trunk runs north through the top
column, and each bank's clock leaves the column through that bank's clock
gate at its west edge. The insertion delay from the pin to each register,
flat across the hierarchy, must be at most 595 ps, which matches the
traversal unit's, and the skew between registers that exchange data at most
100 ps. The budget below includes the skew buffer that a bank may have
behind its clock gate. Its parts add up to 280 + 20 + 280 = 580 ps, which
leaves 15 ps of the 595 ps (derived). The parts were measured at the clock
tree stage on estimated wires, and the total on the routed layouts.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Part of the path
     - Budget (ps)
     - Measured (ps)
   * - pin to each bank's clock pin, clock gate included
     - 280
     - 238.7 to 248.1, before the skew buffers (top-route-09)
   * - skew buffer behind a bank's clock gate, at most one
     - 20
     - one buffer on each of banks 0, 1 and 2 (top-route-09), not measured
       alone
   * - bank's clock pin to its registers and macros
     - 280
     - 236.9 to 264.5 (bank's tree in top-route-09)
   * - total, flat across the hierarchy
     - 580
     - 541.7 at SS (top-route-09)

The top's registers are balanced to the banks' registers, and the port
registers on the west edge must lie within the skew of each other.

Each level's tree is built on M5 estimates with a skew bound of 30 ps. The
bank's tree starts at its west-edge pin. The top's tree is balanced against
the banks' own insertion delay, which their timing views carry.

Two steps after the top's tree move single clock pins on purpose. The fill
inputs reach the banks from the east strip after 610 ps outside the die, and
each bank captures them through its view from its clock pin. Where a bank's
worst input has less than 25 ps of setup slack in hand and its outputs can
spare it, one buffer (BUFx4, about 20 ps) is put behind the bank's clock
gate, at most one a bank, which is the intended skew of that bank against
the top. A second buffer on banks 1 and 2 met setup but took the flat
insertion delay to 598 ps and the skew to 109 ps (top-route-05), so there is
never more than one. The common step that gives each fenced group of
registers its own leaf buffer is undone for the sequencer's isolation and
hold registers, which are fenced beside the tree's leaves at each bank's
west edge: the extra buffer had made them the latest registers of the die,
592.5 ps at SS against 595 (top-route-06).

Flat across the hierarchy, on the routed layouts of top-route-09
(``make check-clock-tree``), the latency from the ``clk`` pin is:

.. list-table::
   :header-rows: 1

   * - Corner
     - Latest register (ps)
     - Earliest register (ps)
     - Skew (ps)
   * - SS
     - 541.7
     - 458.8
     - 82.8
   * - TT
     - 400.1
     - 335.7
     - 64.4
   * - FF
     - 322.0
     - 266.2
     - 55.7

The skew is taken from the unrounded latencies. The latest register is in
bank 1's beat data register at SS, and in bank 0's at TT and FF. The
earliest is a tag macro of bank 3 at SS, and the read clock of a mask macro
of bank 3 at TT and FF. Bank 3 is the only bank without a skew buffer
behind its clock gate. The insertion delay keeps 53.3 ps of the 595 ps, and
the skew 17.2 ps of the 100 ps (derived). At SS the registers of each level
lie within these latencies:

.. list-table::
   :header-rows: 1

   * - Level
     - Latency at SS (ps)
   * - top
     - 496.7 to 537.4
   * - ``u_bank0``
     - 484.0 to 539.5
   * - ``u_bank1``
     - 486.2 to 541.7
   * - ``u_bank2``
     - 475.8 to 531.3
   * - ``u_bank3``
     - 458.8 to 514.3


Timing budgets
==============

The external budgets assume that the registers on the far side of each port
see the same clock insertion delay as the port registers here. The internal
share of a budget is the period less the external delay and the 33 ps setup
uncertainty (derived).

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - External
     - Internal
     - Path inside
   * - request inputs
     - 450 ps in
     - 628 ps
     - pin to skid buffer
   * - ``reqP_ready``, return outputs
     - 500 ps out
     - 578 ps
     - register to pin
   * - miss and fill
     - 610 ps each way
     - 468 ps
     - bank register to pin or pin to bank register, through the east strip
   * - APB
     - 5 ns each way
     - 4,967 ps
     - on the 10 ns ``pclk``

The budgets are met at the slow corner (0.63 V, 100 °C) with on-chip
variation. Hold is met at the slow and the fast corner with 8 ps of
uncertainty. At most 35% of the cells may be SLVT. The bank is constrained
with the budgets below, given as the top's delay outside each bank pin. The
bank keeps the rest of the cycle less the 33 ps uncertainty. The flat timing
across the hierarchy is what signs off.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Bank ports
     - Top's delay
     - Bank share
   * - lane inputs
     - 778 ps in
     - 300 ps
   * - ``lane_ready``
     - 878 ps out
     - 200 ps
   * - ``port_ready``
     - 750 ps out
     - 328 ps
   * - ``beat_valid``, ``beat_index``, ``beat_data``, ``beat_mask``
     - 700 ps out
     - 378 ps
   * - ``rst_n``, ``grant_valid``, ``grant_port``, ``served_ports``,
       ``bist_start``
     - 550 ps in
     - 528 ps
   * - ``idle``, ``error``, ``bist_done``, ``bist_fail``
     - 600 ps out
     - 478 ps
   * - ``miss_ready`` and fill inputs, miss outputs
     - 680 ps each way
     - 398 ps
   * - ``fill_credit``
     - 700 ps out
     - 378 ps
   * - scan ports
     - 30% of the period each way
     - the rest

The tightest loop is ``lane_ready`` to the top's arbitration and back to the
lane register. Of its 1,078 ps the bank takes 200 ps from its flop to the
pin and 300 ps from the lane pins to the lane registers, which leaves the
top 578 ps between the two bank pins. The east ports allow 70 ps for the
clamp or hold gate in the east strip on top of the 610 ps outside the die,
and ``fill_credit`` allows 90 ps, which include the initial-credit filter.
The data macro's clock-to-output time is 218 ps in its Liberty (an
estimate, since the Liberty has one corner).


Verification
============

The merge, fill and return protocol and the bank's lookup pipeline are
model-checked. *Protocol model check* gives the models, what they check
(ownership, data, order and deadlock), what they leave out, the rules that
this specification follows and each counterexample, which becomes a
testbench run. Each fix that the models contain gives its counterexample
there when it is switched off.

A Python reference model follows this specification. The self-checking
testbench of the top checks each return against it and the rules of Returns,
on RTL and on the netlists. In every run it holds each APB transfer to the
length and outcome that *Cirebon-NFC ports and registers* gives for its case,
counting access cycles from the ``pclk`` edge that ends the setup cycle. Its
runs are these, and all twelve pass on the RTL with ``IN_FLIGHT`` at 32 and
at 64. With the ECO of release 1.1 applied
they pass again at both settings, on the RTL only.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Purpose
   * - ``+test=workload``
     - sustained workload and peak window. Prints the requests per cycle,
       the beats per port per cycle and the hit latency, the fill lines per
       bank and cycle, the beats per port per cycle and the mean credit round
       trip of the peak window, and
       gives the activity for power. Its bursts need every entry of a bank at
       ``IN_FLIGHT`` 32, which covers the last-entry rule of lane 1.
   * - ``+test=random_ports``
     - random slots and ports, rate reported against the same targets
   * - ``+test=core_reset``
     - core reset in mid-traffic, and a request in the first cycle after; a
       core reset one pclk edge into an APB access, which ends with
       ``pslverr``; SCRATCH writes, STATUS reads and CTRL writes cut by core
       resets of two and three clk cycles at offsets across the setup and
       access cycles, each followed by a read-back after the bring-up; two
       short core resets in a row against a write; trains of accesses
       through a core reset's release
   * - ``+test=apb_reset``
     - APB reset during a core-domain access, and an access in the first
       cycle after; reads of ID and SCRATCH with their setup cycle in each
       of the first seven ``pclk`` cycles after an APB reset of four cycles
   * - ``+test=sleep``
     - power-down and power-up with traffic, a request accepted just before
       the sleep request is seen, credits counted at the L1
   * - ``+test=bist``
     - BIST with one bit stuck at 0 in two bank data macros and one
       line-buffer macro (``+macro_fault``, read by the data macro's model),
       which must show in the fail bits, then BIST once the fault is gone,
       which must start with the fail bits clear and pass. BIST started
       with misses outstanding, stray fills during BIST, credits counted at
       the L1
   * - ``+test=multicast_full``
     - multicast lines while the line buffer is full, random waiter groups
       of up to three a port, and eight rounds of lines owed to three busy
       ports that the buffer must replay
   * - ``+test=closing_merge``
     - two merges into one mask macro in the closing cycle, swept over every
       bank and every quarter of the mask
   * - ``+test=set_full``
     - all ways of a set held, the in-flight table full, two lines of one
       set in one cycle, all four lines of a set read back without a
       second miss, and a merge beside a new line when one entry is left
   * - ``+test=fill_contention``
     - fills into a way that hits read in each line slot
   * - ``+test=miss_burst``
     - misses on both lanes of a bank for longer than the tag stores can
       absorb
   * - ``+test=errors``
     - stray fills and APB errors, stray fills on free entries whose last
       line is still resident and read back, and fills repeated on every
       entry. ERRCOUNT: a count on every bank, more
       than 255 stray fills on every bank, clearing writes swept over 28
       offsets against a stray fill on each bank, counts kept through a
       sleep, an access in the first cycle after a core reset and the
       counts cleared by it, and writes to ERRCOUNT

The placed bank netlist is compared with the RTL by an equivalence proof at
every landing.

Four netlist simulations outside the sign-off command run on the final
netlists (``make netsim``), in four states with the kit's cell models and no
timing: a scan shift through every chain, a run in which no control output is
unknown after reset, the workload and sleep runs of the testbench with every
bank output forced unknown while the banks are off, and memory BIST on all 50
macros started over APB. ``make netsim-bad-inputs`` shows each failing on a
planted fault.
