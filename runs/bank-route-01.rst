bank-route-01: the bank through the clock tree and routing
=========================================================

The first routed bank took the placed layout of bank-place-02 (RTL of commit 7c63be5, 30,930 cells at
synthesis) through the clock tree, global and detailed routing, fill cells and GDS.

Before routing, the early global route overflowed by 14,002 tracks, 9,446 of them on M6 over data
ways 1 and 2. A count of the nets that cross the middle of way 1 found 1,328, of which 669 had a pin
in the strips beside the macro: the placer had filled those strips with 4,828 cells of the in-flight
table and the return logic, whose nets then crossed the row. Soft placement blockages now keep the
strips beside ways 1 and 2 free of logic. They are made before the first global placement
(``flow/bank/routing_room.tcl``), because made with the macros they left every macro halo one grid
step short, which the floorplan check reported.

The clock tree is built from the west-edge pin on M5 estimates with a skew bound of 30 ps, and the
constraints are read again before repair, so that the port budgets count from the built tree. Timing
is repaired at the slow corner for setup and at the fast one for hold, with a hold margin of 10 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Early overflow (tracks)
     - WNS after tree (ps)
     - Router violations
     - Insertion delay (ps)
     - Skew (ps)
   * - bank-place-02
     - 14,002
     -
     -
     -
     -
   * - blockages with the macros
     - 3,763
     - +6.9
     - 0
     - 234.4 to 254.4
     - 20.0
   * - bank-route-01
     - 3,862
     - +13.8
     - 0
     - 235.5 to 254.0
     - 18.5

A first try hung the SRAM clock pins on the nearest register leaf after the tree was built. The leaf
nets were long, and the far SRAM pins then saw 750 ps slew and missed hold by 319 ps at the fast
corner. The tree builder places the macros' clock pins well by itself here, so that step was dropped.

Sign-off on this layout (bank-signoff-01) passed setup and hold in every mode and corner (54 of 54
slack items; +17.6 ps setup, +9.4 ps hold), routing, DRC, LVS, equivalence, power (73.3 mW) and the
function checks. It failed on three counts, each mended before the next run:

- ``structure``: ``test_mode`` is read by nothing in the bank, which has no clock gate. It is listed
  under ``[[allow]]`` with that reason.
- ``electrical``: ``scan_out[1]`` to ``scan_out[3]`` met logic with no buffer, because the stitched
  chain ended on a flop whose output also feeds logic. The scan stitch now puts a buffer in front of
  each such port.
- ``ir``: 2.24% on VDD_RT and VSS against 0.8%, at the middle of the data macros, whose current ran
  23 um on M5 from the straps in the strips. See bank-route-02.

Note that the bank of this record was built again once by a make call that saw changed tool files,
after the top had merged its GDS, so the top's first LVS compared two different bank layouts.
