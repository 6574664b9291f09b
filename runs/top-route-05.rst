top-route-05: delaying the banks' clocks against their fill and miss inputs
==========================================================================

The scratch layout v24 took the column grid and bump map of top-route-04 (v22) onto the bank of
bank-signoff-04 (v24), and added the bank clock skew step after the tree
(``flow/top/clock_tree_finish.tcl``). That step reads the port budgets again from the built tree, takes
the worst setup slack into each bank's functional inputs and out of its outputs, and delays the clock
pin of a bank whose inputs have less than 25 ps with BUFx4 buffers after its clock gate. Repair then
aims at 40 ps, and the routed repair ends detailed routing.

The step's first version measured before the port budgets were read again and put no buffer in
(v22); the version of v24 put two buffers on banks 1 and 2:

::

    [INFO FLW-9231] round 1, u_bank1: clock pin 244.2 ps, inputs 10.5 ps, outputs -1.9 ps
    [INFO FLW-9231] round 3, u_bank1: clock pin 283.5 ps, inputs 36.9 ps, outputs -31.5 ps
    [INFO FLW-9233] clock skew buffers per bank: u_bank1 2 u_bank2 2

``signoff run --only slack,electrical,ir`` and the flat checks at SS gave:

::

    PASS  slack        63 of 63 items passed
    FAIL  electrical   9 of 19 items passed
          fail slew/func/SS: 4 pins over; worst load_slew5903/A 0.3801 ns (at most 0.32), rebuffer5354/A 0.3608 ns (at most 0.32)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[4]
    FLAT TIMING PASS      func SS setup +1.4 ps, hold +20.7 ps
    CLOCK TREE FAIL       SS insertion delay 598.0 ps (over 595), skew 108.9 ps (over 100)

.. list-table::
   :header-rows: 1

   * - Figure
     - v22 (top-route-04)
     - v24
   * - Setup, func SS, sign-off (ps)
     - -23.9
     - +11.3 (``fill3_beat`` into bank 3, which got no buffer)
   * - Paths out of bank 2, sign-off (ps)
     - 
     - +19.6
   * - Flat setup / hold, func SS (ps)
     - -47.4 / +18.0
     - +1.4 / +20.7
   * - Flat insertion / skew, SS (ps)
     - 595.9 / 91.6
     - 598.0 / 108.9
   * - Router's functional setup after the routed repair (ps)
     - -32.2
     - +4.7

The two buffers on banks 1 and 2 met setup at both sign-off and flat timing, but bank 2's registers now
reach 598 ps, over the 595 ps insertion limit, and 109 ps after bank 3's earliest. The step now puts
at most one buffer on a bank. The four slew misses lie on nets that the routed repair left at its
limit (it reported one pin at or over it), and that repair now keeps the level's slew and load
margins. ``scan_out[4]`` ended on the last pclk flop, which also drives its own logic, and the scan
stitch now buffers it like the other four scan outputs.

Not run on this layout: every other sign-off check, and the flat checks at TT and FF.
