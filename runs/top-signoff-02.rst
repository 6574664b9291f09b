top-signoff-02: the top's first full sign-off, and the fixes that followed
=========================================================================

The full sign-off of the top ran on top-route-02 (commit 0e73356), built against the views and GDS of
bank-route-02. Setup and hold passed in every mode and corner, and so did the function, layout,
crossing, equivalence and LVS checks. Three checks failed:

::

    FAIL  electrical   9 of 19 items passed, 670 s
            fail slew/func/SS: 50 pins over; worst u_iso.credits_given[2]$_SDFFE_PP0P_/SI 0.6268 ns (at most 0.32)
            fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  slack        63 of 63 items passed, 672 s
    FAIL  ir           0 of 3 items passed, 2007 s
            fail drop/VDD: 3.0495 % (at most 1.6), 19.2 mV at output1581 (8.019, 170.91)
            fail drop/VDD_RT: 13.9 % (at most 1.6), 87.6 mV at u_bank0 (210.792, 33.558)
            fail drop/VSS: 10.151 % (at most 1.6), 64 mV at u_bank3 (210.792, 229.59)

The run was stopped during its DRC, mutant and clock checks to free the machine for the next layout.

Slew. Almost every pin over the limit was a scan input or a buffer on a scan wire. The stitch had
threaded the 20 flops that the placer puts in the east strip (the miss and fill isolation copies and the
credit filter) one by one among the column's flops, so each crossed the die twice through the channels
between banks, which are 0.672 um tall and hold no row for a repeater. The east strip's flops are now
one run at the end of chain 3, and the four scan outputs of chains 0 to 3 get a buffer in front of the
port. On the next layout (scratch run of commit d3bc609 with the scan change) the scan slews were gone;
what remained were bank output pins such as ``u_bank0/beat_data[162]`` at 357 ps, which the bank's own
output buffers set.

IR drop. The banks draw about 117 mA each from VDD_RT, about 470 mA in all, over the top's M7 to M9
grid, whose upper layers have 0.4 ohm a square in sign-off. M9 had one 1.6 um strap of each net every
25 um and each bump fed its strap at three points. Each net now has a 2 um M9 strap, the widest that the
kit allows, every 12.5 um (one under every pad), M8 straps of 2 um at 9.6 um, the banks' M7 straps at
twice the density, and each bump feeds its strap at ten points along its 16 um pad.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (ps)
     - Hold (ps)
     - Slew misses at SS
     - VDD / VDD_RT / VSS drop
   * - top-route-02
     - met
     - met
     - 50
     - 3.05% / 13.9% / 10.15%
   * - east-strip run, scan outputs buffered
     - +0.2
     - +7.6
     - 40 (bank output pins)
     - not run
