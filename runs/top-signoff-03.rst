top-signoff-03: the top with the east-strip scan run and the stronger upper grid
================================================================================

The top (commit b5b372f, layout top-route-03) was built against the bank of bank-signoff-03. Against
top-route-02 it threads the east strip's 20 flops as one scan run, buffers the scan outputs on the
gate's side, and has 2 um M9 straps every 12.5 um, 2 um M8 straps at 9.6 um and the banks' M7
straps at twice the density, with each bump feeding its strap along its pad. The full sign-off
(``signoff run signoff/nfc_top.toml --record``) gave:

::

    FAIL  electrical   10 of 19 items passed, 797 s
            fail slew/func/SS: 40 pins over; worst u_bank3/beat_data[162] 0.3573 ns (at most 0.32)
    FAIL  slack        62 of 63 items passed, 804 s
            fail setup/func/SS: -0.045401 ns (at least 0), fill0_valid to u_bank0/fill_valid; 3 of 11823 endpoints miss, by 0.08685 ns in all
    PASS  lvs          7 of 7 items passed, 1077 s
    PASS  power        4 of 4 items passed, 1850 s
    FAIL  ir           1 of 3 items passed, 2224 s
            fail drop/VDD: 2.0946 % (at most 1.6), 13.2 mV at clkbuf_leaf_20_clk (7.236, 82.35)
            fail drop/VSS: 2.1783 % (at most 1.6), 13.7 mV at u_xbar.u_line_beat1.u_macro (42.707, 235.584)

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-02
     - top-signoff-03
   * - Setup, worst (ps)
     - met
     - -45.4 (func, SS)
   * - Hold, worst (ps)
     - met
     - met
   * - Slew misses at SS
     - 50 (scan wires), 4 unbuffered scan outputs
     - 40 (bank output pins)
   * - Static drop VDD / VDD_RT / VSS
     - 3.05% / 13.9% / 10.15%
     - 2.09% / met / 2.18%
   * - Router violations
     - 0
     - 0
   * - Sign-off DRC
     - not run
     - not finished

Setup. The three endpoints are bank 0's fill inputs from ``fill0_valid``: the input budget counts from
the mean arrival of the top's registers (about 546 ps at SS), while bank 0, nearest the clock's
corner, captures them through its view at about 183 ps at its pin plus its own tree. The same skew
shows in the flat checks (top-route-03): the top's registers reach 455 to 539 ps and bank 0's 436 to
470 ps, 103.0 ps apart at SS. The tree builder balances the banks through their views' insertion delay,
but not closely enough for bank 0.

Slew. The 40 pins are five bits of ``beat_data`` at each bank's west edge (for example bit 162 at
357 ps), whose drive comes from the bank's own output buffers over the bank's wire from the first pin
channel; the scan wires of top-signoff-02 are gone.

IR drop. Over the banks VDD_RT now passes; VDD and VSS miss in the column, whose grid was kept sparse on
M5 to M7 to leave the column's tracks to the crossbar. (Found later: top-signoff-05, whose bank run had passed on the
same GDS, counted the banks' own power at the top, 323.6 mW in all against this run's 25.2 mW, and VDD_RT
and VSS then missed by far; this run's figures left the banks' current out.)

The gate-level runs passed (24 of 24). The DRC, mutant, clock, SDC, exception and constraint checks of
this run had not ended when the session stopped, so this run is not a complete sign-off report; the
next run must give them.

The layout picture shows the column on the west with the two line-buffer macros and the four banks as
blocks; the column's cells are too small to show at this scale.

.. image:: ../doc/top_layout.png
   :width: 500
