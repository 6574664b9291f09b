================================
Cirebon-NFC ports and registers
================================

Cirebon-NFC meets the traversal unit on four request ports and four return
ports on its west edge, and the L1 on one miss port and one fill port per
bank on its east edge. Software reaches it over APB, and the chip's power
manager over a two-wire handshake, both on the south edge. Inside, each of
the four banks meets the top on its west edge and, through the east strip,
the L1 on its east edge. The design is described in *Cirebon-NFC design
specification*, and its sections are cited here by name.

Conventions
===========

P stands for a request or return port (0 to 3) and B for a bank (0 to 3).
Port names are literal, for example ``req0_valid``, ``ret2_data``,
``miss1_addr`` and ``fill3_credit``. A signal of cycle t is stable during
cycle t and is sampled at the rising edge of ``clk`` that ends it. A
transfer on a valid/ready pair takes place in a cycle in which both are
high. The core-domain outputs of the top, except ``rt_sleep_ack``, are 0
from the first ``clk`` edge of a core reset until the reset ends, and all
bank outputs are 0 at the end of a bank reset.


Top ports
=========

Requests
--------

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``reqP_valid``
     - in
     - 1
     - a request is presented
   * - ``reqP_addr``
     - in
     - 26
     - line address (bank, set and tag as in Address map of the design
       specification)
   * - ``reqP_slot``
     - in
     - 8
     - ray slot, bits [7:6] name its return port
   * - ``reqP_ready``
     - out
     - 1
     - the port takes a request in this cycle

``reqP_ready`` comes from a flop, gated by the synchronized core reset. It
is high when the port's skid buffer can take a request in that cycle,
allowing for the transfer of the cycle before, and the sequencer is in ON.
It is low in each cycle in which ``rst_n`` is low, from the cycle in which
it falls, and in each cycle in which the sequencer is in any state but ON.

The traversal unit may change or withdraw a request that has not been
transferred. It must not send a second request for a slot before the slot
has received both beats of its first line, and the coalescer does not check
this. The order in which accepted requests are looked up and returned is
free.

Returns
-------

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``retP_valid``
     - out
     - 1
     - a beat is on the port
   * - ``retP_beat``
     - out
     - 1
     - beat number, the same as that of the fill beat that brought the data
   * - ``retP_data``
     - out
     - 256
     - beat data
   * - ``retP_mask``
     - out
     - 64
     - bit i set when slot 64P+i waits for this line

All return outputs come from flops. There is no back-pressure, and the
traversal unit takes a beat in each cycle in which ``retP_valid`` is high.
``retP_beat``, ``retP_data`` and ``retP_mask`` are 0 in each cycle in which
``retP_valid`` is low. A beat with ``retP_valid`` high has at least one bit
of ``retP_mask`` set. Each accepted slot receives each of the two beats of
its line once, with its mask bit set, and no beat carries the mask bit of a
slot that does not wait for that line. The two beats of a line on a port
always fall in consecutive cycles, and the first beats of all lines on all
ports fall in cycles of one parity, which a core reset fixes. A line from a
bank sends beat 0 first, and a line replayed from the line buffer sends beat
1 first. The order of lines on a port and across ports is free, and the
receiver must use ``retP_beat``.

Misses and fills
----------------

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``missB_valid``
     - out
     - 1
     - bank B presents a miss
   * - ``missB_addr``
     - out
     - 24
     - line address bits [25:2], to which the L1 adds the bank number B
   * - ``missB_id``
     - out
     - 6
     - entry number, returned with the fill
   * - ``missB_ready``
     - in
     - 1
     - the L1 takes the miss
   * - ``fillB_valid``
     - in
     - 1
     - a fill beat is presented
   * - ``fillB_id``
     - in
     - 6
     - entry number of the miss that the fill answers
   * - ``fillB_beat``
     - in
     - 1
     - beat number
   * - ``fillB_data``
     - in
     - 256
     - beat data
   * - ``fillB_credit``
     - out
     - 1
     - one-cycle pulse, one line credit

These ports pass between the bank and the pins through clamps and holds
only. ``missB_valid`` is held with a stable payload until the transfer, and
the misses of a bank leave in the order of allocation. The L1 may answer
them in any order. A fill is two beats in consecutive cycles, beat 0 first,
with the same ``fillB_id``, and the L1 may send one only against a credit
that it holds. After a core reset the L1 holds no credits and receives two
per bank, in consecutive cycles, when the tag walks end. It then receives
one for each line that leaves a fill buffer. A sleep or a BIST run gives it
no more. When its data macro is free, each beat of a line is written in the
cycle after it arrives and the credit follows in the cycle after beat 1, so
an L1 that answers each credit at once sees the next one four cycles later.
Each cycle in which a read of the same macro holds a buffered beat delays
the credits still owed by a cycle.
The L1's link logic must be reset by ``rst_n``, and the L1 must send a fill
only for a miss that it took and has not answered.

A fill that names an entry that is not waiting for one is dropped and
pulses the bank's error flag. It returns its credit as a line written at
once does, three cycles after its beat 0 when no other credit is due, and
the bank's ERROR bit and ERRCOUNT field show it from that cycle. Fills
presented during a core reset or while the banks are off are lost at the
holds, with neither error nor credit, and fills during a bank's tag walk or
BIST are ignored by the bank in the same way. A correct L1 sends none of
these.

APB
---

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low
   * - ``paddr``
     - in
     - 12
     - byte offset, a multiple of four
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``pwdata``
     - in
     - 32
     - write data
   * - ``prdata``
     - out
     - 32
     - read data, 0 unless a read completes without error
   * - ``pready``
     - out
     - 1
     - low for wait states
   * - ``pslverr``
     - out
     - 1
     - error, valid in the cycle that completes the access

The slave follows APB3 and takes up a transfer on ``psel`` alone, so a
transfer whose setup cycle fell into the release of ``presetn`` is still
answered, with wait states. An access to ID completes in its first access
cycle. An access to a core-domain register is carried over a four-phase
crossing. With the crossing idle it completes at most 8 ``pclk`` cycles
after the end of its setup cycle. The crossing is idle for every access
whose setup cycle ends five or more ``pclk`` cycles after the previous
core-domain access completed. An access whose setup cycle ends earlier waits
with ``pready`` low until the crossing's acknowledge has returned to 0, and
completes at most 12 ``pclk`` cycles after the end of its setup cycle. The
first cycles after an APB reset take longer (see First cycle after a reset).

Power handshake
---------------

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``rt_sleep_req``
     - in
     - 1
     - high asks for the banks to be powered down, low for them to be up
   * - ``rt_sleep_ack``
     - out
     - 1
     - high once a power-down has completed, low once a power-up has
       completed

Both are asynchronous to ``clk``. The power manager raises ``rt_sleep_req``
only while ack is low and VDD_RT is on, and may cut VDD_RT once ack is high.
It lowers the request only once VDD_RT is good again. It holds each level of
the request until ack has followed it. During a core reset ack takes the
level of the synchronized request, which completes a handshake in progress.
After a reset with the request low the banks are brought up again while ack
stays at 0, and ``reqP_ready`` tells when requests are taken.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz, 100 MHz in shift mode
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``test_mode``
     - in
     - 1
     - 0 in use. At 1 it forces isolation, holds and bank resets inactive,
       enables the bank clock gates and opens the banks' scan gates.
   * - ``scan_en``
     - in
     - 1
     - shift enable of the scan flops
   * - ``scan_in``
     - in
     - 5
     - chains 0 to 3 through the top and the four banks, chain 4 through the
       ``pclk`` flops
   * - ``scan_out``
     - out
     - 5
     - chain outputs. Bits 0 to 3 pass through the four banks' chains,
       which are tied low in the RTL until scan insertion, and bit 4 is
       tied low.


APB registers
=============

Offsets are in bytes. All registers but ID are in the core domain and are
reset by the core reset. Bits not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 14 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4E46_4301
     - identification, in the ``pclk`` domain
   * - 0x004
     - CTRL
     - WO
     - none
     - bit 0 BIST_RUN: writing 1 in ON starts a BIST sequence, and is
       ignored in any other state. Reads return 0.
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0000
     - bits [3:0] ``idle`` of banks 0 to 3 as seen through the clamps (0
       while isolated). Bit 4 sequencer in ON. Bit 5 BIST sequence running,
       from the accepted BIST_RUN write until ON is reached again. Bits
       [10:8] sequencer state code.
   * - 0x00C
     - BIST
     - RO
     - 0x0000_0000
     - bits [4:0] done, bits [12:8] fail, each for banks 0 to 3 and the top
       in that order. A fail bit is valid when its done bit is set. Cleared
       when a BIST_RUN write is accepted.
   * - 0x010
     - ERROR
     - RW1C
     - 0x0000_0000
     - bits [3:0] sticky stray-fill flag of banks 0 to 3, cleared by writing
       1, which also clears the bank's field of ERRCOUNT
   * - 0x014
     - SCRATCH
     - RW
     - 0x0000_0000
     - 32-bit scratch register
   * - 0x018
     - ERRCOUNT
     - RO
     - 0x0000_0000
     - stray fills of banks 0 to 3 in bits [7:0], [15:8], [23:16] and
       [31:24], one per error pulse, each saturating at 255. A field is
       cleared together with its bank's ERROR bit.

A field of ERRCOUNT is nonzero exactly when the bank's ERROR bit is set.

The sequencer state codes are 0 OFF, 1 UP_RESET, 2 UP_WALK, 3 ON, 4 DRAIN, 5
DOWN, 6 BIST and 7 BIST_RESET.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Access
     - Outcome
   * - read or write of an offset not in the table, or not a multiple of
       four
     - completes in its first access cycle with ``pslverr`` 1 and read data
       0
   * - write to ID, STATUS, BIST or ERRCOUNT
     - completes without error and changes nothing
   * - read of CTRL
     - returns 0 without error
   * - access to a core-domain register while the ``pclk`` side sees the
       core in reset
     - completes in its first access cycle with ``pslverr`` 1 and read data
       0
   * - core reset during a pending core-domain access
     - the access ends with ``pslverr`` 1 and read data 0. A write takes
       effect only if the core side made it before the reset, which then
       returns the register to its reset value. The slave sees the core reset
       two ``pclk`` edges late, so ``pready`` can still rise without error at
       one of the first two ``pclk`` edges after the reset begins. The access
       then returns the read data of before the reset.


Bank ports
==========

The top drives each bank input from its holds and receives each bank output
through a clamp, except ``clk``, ``rst_n`` and ``test_mode``, which pass no
such gate. Each output comes from a flop. The protocols are given
under Bank and top interface in the design specification. The bank has one
parameter, ``IN_FLIGHT``, the number of in-flight entries, which is 32. The
top has no such parameter and instantiates the banks without an override.

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 8 51

   * - Port
     - Dir
     - Bits
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - west
     - bank clock from the top's clock gate
   * - ``rst_n``
     - in
     - 1
     - west
     - bank reset from the sequencer, synchronous, active low
   * - ``lane0_valid``, ``lane1_valid``
     - in
     - 1 each
     - west
     - a request is presented on the lane
   * - ``lane0_addr``, ``lane1_addr``
     - in
     - 24 each
     - west
     - line address bits [25:2] (set in [4:0], tag in [23:5])
   * - ``lane0_slot``, ``lane1_slot``
     - in
     - 8 each
     - west
     - ray slot
   * - ``lane_ready``
     - out
     - 2
     - west
     - bit L: lane L takes a request in this cycle
   * - ``port_ready``
     - out
     - 4
     - west
     - bit p: a line is ready for return port p
   * - ``grant_valid``
     - in
     - 1
     - west
     - one-cycle grant pulse in cycle g, only in even cycles of the
       allocator's phase
   * - ``grant_port``
     - in
     - 2
     - west
     - the granted return port
   * - ``beat_valid``
     - out
     - 1
     - west
     - a beat is on the outputs
   * - ``beat_index``
     - out
     - 1
     - west
     - beat number
   * - ``beat_data``
     - out
     - 256
     - west
     - beat data, beat 0 in g+2 and beat 1 in g+3
   * - ``beat_mask``
     - out
     - 256
     - west
     - bit s set when slot s waits for the line and has not been served
   * - ``served_ports``
     - in
     - 4
     - west
     - answer to a grant, valid in g+4 only, bit p set when port p was
       delivered or stored
   * - ``idle``
     - out
     - 1
     - west
     - tag walk ended and no work in the bank
   * - ``error``
     - out
     - 1
     - west
     - one-cycle pulse per stray fill line
   * - ``bist_start``
     - in
     - 1
     - west
     - one-cycle pulse that starts the bank's BIST
   * - ``bist_done``, ``bist_fail``
     - out
     - 1 each
     - west
     - BIST finished, and failed when ``bist_done`` is high
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - west
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - west
     - scan chains 0 to 3, outputs tied low in the RTL until scan
       insertion
   * - ``miss_valid``, ``miss_addr``, ``miss_id``
     - out
     - 1, 24, 6
     - east
     - miss, as ``missB_*``
   * - ``miss_ready``
     - in
     - 1
     - east
     - as ``missB_ready``
   * - ``fill_valid``, ``fill_id``, ``fill_beat``, ``fill_data``
     - in
     - 1, 6, 1, 256
     - east
     - fill beat, as ``fillB_*``
   * - ``fill_credit``
     - out
     - 1
     - east
     - credit pulse, before the top's initial-credit filter

The bank has 560 outputs: 528 on its west edge and 32 on its east edge.


Where requests meet
===================

The cases below are those in which two requests, or a request and the state
left by another, meet on one line, entry, set, memory or register. Where an
order is not given it is free, and a check must accept any order. The
protocol rules behind these outcomes are listed under Rules for the
specification in *Protocol model check*.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two lanes of a bank carry the same line in one cycle
     - Lane 1 takes the outcome of lane 0. Lane 0 allocates or merges into
       an open entry and lane 1 merges into the same entry, or both replay.
       Both slots wait on one entry, and at most one miss is sent.
   * - two lanes carry different lines of one set in one cycle, and at
       least one misses
     - The request on lane 1 replays, whatever its own outcome. Its next
       lookup sees the other's entry and pending tag write, and a miss takes
       a different way.
   * - exactly one entry is free and both lanes would allocate
     - Lane 0 takes the entry and the request on lane 1 replays. When lane
       0 allocates nothing, lane 1 takes the last entry.
   * - more than two ports' requests name one bank in one cycle
     - Two are taken, round robin over the ports. The others wait in their
       skid buffers.
   * - a request is looked up in the cycle after an allocation for its line
     - It merges into the new entry.
   * - a request merges in the closing cycle of an entry (its lookup falls
       in the cycle of the entry's grant)
     - Its bit is forwarded into the closing read and appears in the mask of
       that return.
   * - a request meets a closed entry of its line
     - It is a new hit and allocates a second entry, which returns the line
       to it separately.
   * - two merges in one cycle write one mask macro
     - Into one row, the writes combine. Into two rows, one is delayed by a
       cycle, and a closing read of its entry takes it by forwarding.
   * - both lanes write one mask macro while a delayed write of that macro
       is still waiting
     - The request on lane 1 replays.
   * - a miss finds all four ways of its set held by active entries
     - The request replays each cycle until an entry of the set is freed.
       Hits and merges in that set proceed.
   * - no entry is free
     - Hits and misses replay, merges proceed. ``lane_ready`` and then
       ``reqP_ready`` fall, and no request is lost.
   * - a tag copy's store of pending writes fills (for example a long burst
       of misses on both lanes)
     - When a copy's store and the staging register hold three writes, the
       next lookup of its lane is skipped for the oldest write. A miss
       without room replays. The bank does not hang.
   * - several lines of a bank are ready for one port
     - The order in which they are granted is free.
   * - a fill line and the reads of returning lines need one data macro
     - Reads win. Once a fill has been held off for 16 cycles (see Misses,
       fills and credits in the design specification), the bank starts no
       new return from that macro until the fill is written, and a grant
       meanwhile starts a line from another way or produces no beats.
   * - a fill names an entry that is not waiting for a fill (a free entry,
       one already filled, or an identifier at or above ``IN_FLIGHT``)
     - Both beats are dropped, ``error`` pulses once, the ERROR bit of the
       bank is set, its ERRCOUNT field counts the line and the credit is
       returned.
   * - a grant finds no eligible entry for its port
     - No beats. The top drives ``served_ports`` to 0 in the answering
       cycle.
   * - a granted source produces no beat
     - Its port is free in that slot and can take another source's line.
   * - two lines of one line slot have waiters on a port that no source
       holds
     - One of them, chosen by a pointer that rotates over the five sources,
       is delivered there. The other is stored in the line buffer or stays
       owed in its bank.
   * - several lines of one slot have owed ports
     - At most one is stored in the line buffer, round robin over the banks.
       The others stay owed in their banks.
   * - a multicast line has owed waiters while no buffer line is free, or
       its list would exceed four slots
     - The ports not reached are left out of ``served_ports``. The bank
       returns the line to them later, with only their slices in the mask,
       and no slot receives it twice.
   * - ERROR is cleared in the cycle in which a new stray fill of that bank
       is flagged
     - The bit stays set, and the bank's ERRCOUNT field becomes 1, because
       the fill counts as the first after the clear.
   * - stray fills arrive between a read of ERRCOUNT and the write that
       clears the bank's ERROR bit
     - They are counted and then cleared with the field, so software that
       reads and then clears loses them. Software that must count every
       stray fill reads ERRCOUNT again after the clear.
   * - BIST_RUN is written while misses are outstanding
     - The sequence first drains with credits flowing. BIST starts only when
       all fills have arrived and all entries have been returned.
   * - BIST_RUN is written outside ON, or during a BIST sequence
     - Ignored.
   * - ``rt_sleep_req`` rises during a BIST sequence
     - The BIST sequence ends in ON, and the power-down follows from there.
   * - a request is accepted in the cycle before the sequencer sees
       ``rt_sleep_req`` high
     - The drain waits for it, and its line is returned before
       ``rt_sleep_ack`` rises.
   * - a bank is reset after sleep or BIST while the L1 holds its two
       credits
     - The bank's two initial credit pulses do not reach ``fillB_credit``.
   * - an APB access to a core-domain register while the core is in reset
     - Completes with ``pslverr`` 1 and read data 0, in its first access
       cycle once the slave's view shows the reset, two ``pclk`` edges after
       the reset begins, and before that as a pending access.
   * - an APB reset during a core-domain access
     - The access is abandoned, and a write may or may not take effect. The
       next core-domain access waits until the crossing is idle.


First cycle after a reset
=========================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset ending
     - Outcome of an access in the next cycle
   * - core (``rst_n`` rises)
     - ``reqP_ready`` is low, and a request waits until the sequencer
       reaches ON (see Core reset alone in the design specification). With
       ``rt_sleep_req`` high at the release it stays low. An APB access to
       a core-domain register whose setup cycle begins within six ``pclk``
       cycles of the release may end with ``pslverr`` and takes no effect,
       and a later one completes normally. The slave's view of the release
       comes four cycles after it, and each of its two synchronizers can add
       a cycle.
   * - APB (``presetn`` rises)
     - The slave takes up no transfer until three ``pclk`` cycles after its
       reset synchronizer releases. A read of ID whose setup cycle is one of
       the first five ``pclk`` cycles after the rise can therefore take up to
       five wait states, and a later one completes in its first access
       cycle. A core-domain access completes normally, with wait states until
       the crossing is idle, at most 9 ``pclk`` cycles after the end of its
       setup cycle.
   * - bank (the sequencer releases the bank reset)
     - ``lane_ready`` is low during the tag walk, and the top keeps
       ``reqP_ready`` low until ON. Fills are ignored until the walk ends.
       The bank's two initial credit pulses follow just after it, and reach
       ``fillB_credit`` only after the first walk that follows a core reset.
