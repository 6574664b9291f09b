top-route-06: both levels to GDS with the fixes of this pass
===========================================================

The bank was built from an empty build folder with the files of commit b04ad4c, and the top with
``make final-top`` in a checkout of commit ebb41f6, whose only change since is the scan stitch; there
``make`` found every bank stage up to date by its digests. The bank's inputs are those of the scratch
layout v24 of bank-signoff-04, and its layout came out the same. The flow's last messages:

::

    bank  [INFO FLW-9210] 6 clock leaf buffers added inside the groups of their registers
          [INFO RCX-0910] Routed: setup slack -3.904, total -3.904, hold slack 7.648, pins at or over limits 0.
          [INFO RCX-0911] Round 1 kept: setup slack 10.792, total 0.000, hold slack 7.648, pins at or over limits 0.
          [INFO DRT-0199]   Number of violations = 0.
          gds_prefix.py: 27 via cells of .../bank/final.gds renamed with nfc_bank_
    top   [INFO FLW-9231] u_bank1: clock pin 243.0 ps, inputs -11.0 ps, outputs 32.6 ps
          [INFO FLW-9233] clock skew buffers on u_bank1 u_bank2 u_bank3
          [INFO RCX-0910] Routed: setup slack -36.925, total -474.536, hold slack 7.738, pins at or over limits 0.
          [INFO RCX-0911] Round 1 kept: setup slack 4.677, total 0.000, hold slack 7.765, pins at or over limits 0.
          [INFO DRT-0199]   Number of violations = 0.

The router's slacks are in the flow's own mode and leave out the scan enable's setup (see
``tools/README.rst``). The project's checks on the final layouts (``make -k netsim check-flat-timing
check-clock-tree check-utilization check-slvt signoff-sources-check``) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-03
     - top-route-06
   * - Flat setup, worst (ps)
     - -42.6 (func SS)
     - +10.8 (func and iso SS); shift +500.2; FF +210.4 and more
   * - Flat hold, worst (ps)
     - +8.6 (FF)
     - +7.8 (FF), +21.2 (SS)
   * - Flat insertion delay, SS / TT / FF (ps)
     - 539.1 / - / -
     - 592.5 / 435.5 / 354.5
   * - Flat skew, SS / TT / FF (ps)
     - 103.0 / 78.1 / 70.7
     - 86.5 / 58.1 / 53.0
   * - Utilization at the start of placement, bank / top
     - 53.2% / 24.9%
     - 53.3% / 25.0% (top missed)
   * - Cell area at the end, bank / top (um2)
     - 5,035 / 4,957
     - 5,150 / 4,985
   * - SLVT share, design
     - 15.7%
     - 17.4%
   * - Netlist simulations
     - pass
     - pass (scan shift, reset, banks off in the workload and in sleep, BIST on 50 macros)
   * - Bump map and feed points against the committed copies
     - equal
     - equal

The clock skew step delayed banks 1, 2 and 3 by one buffer each from its estimate after the tree; by
the routed wires their pins reach 259, 263 and 267 ps against bank 0's 251 ps. In a timing session of
this layout on the flow's parasitics, with the banks' slow views, the fill inputs still miss by up to
10.2 ps (``fill_beat`` into bank 1) while the paths out of the banks have 20.3 ps and more, so the step's
estimate falls short of what the routed wires give. Sign-off's figures are in bank-signoff-05 and
top-signoff-05.

.. image:: ../doc/bank_layout.png
   :width: 600
