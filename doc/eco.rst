============================
Cirebon-NFC ERRCOUNT ECO
============================

This ECO adds the read-only register ERRCOUNT at APB offset 0x018, which counts the stray fills of
each bank (see *Cirebon-NFC ports and registers*, APB registers), to the routed top of a design
whose RTL lacks it. The banks, their layout and their views are not touched, and the RTL and
scripts of that design stay as they are, so that ``make`` still rebuilds its database.

The present RTL contains ERRCOUNT, and the top is laid out with it, so the ECO is not part of the
build or of continuous integration. Its patches (``eco/``), make include (``mk/eco.mk``), script
(``flow/eco/top_eco.tcl``, ``scripts/eco_cones.py``, ``scripts/eco_design.py``) and sign-off
configuration (``signoff/nfc_top_eco.toml``) stay in the tree, and they run at commit ddff89f.

Sources
-------

The change is a set of patches in ``eco/`` that ``make eco-sources`` applies to a copy of the
sources under ``build/eco/src``:

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``rtl.patch``
     - ``nfc_apb``: the address decode accepts register 6, the core-side read multiplexer returns
       the counts, and four saturating 8-bit counts are cleared with their ERROR bit and by the
       core reset
   * - ``tb.patch``
     - the testbench checks ERRCOUNT in ``+test=errors`` and wherever ERROR is read, and keeps its
       unmapped-offset checks at 0x01C
   * - ``model.patch``
     - the reference model gains ERRCOUNT and four fault cases of it

``make synth-eco`` synthesizes the patched copy with the release's synthesis script and settings.
That netlist is the reference of the ECO's equivalence check.

Method
------

``scripts/eco_cones.py`` compares the released and the patched synthesized netlists register by
register. The next-state function of each register is compared over the shared leaves (register
outputs, ports, macro pins and named cells such as the clamps) by random simulation and then by a
proof of each pin that simulation found equal. Simulation alone missed the registers that depend on
the new address decode, which differs only when about 14 inputs take exact values. The ECO touches
the 32 new count registers and the 73 registers whose function changed: ``core_rdata``,
``hold_wdata``, ``hold_index``, ``hold_write``, ``pending``, ``pready``, ``pslverr``, ``request``
and ``wait_for_idle``.

``flow/eco/top_eco.tcl`` then edits the released top's routed database, finding every object by
query:

1. The cones of those registers are taken from the patched netlist and added as new cells. Their
   leaves connect to the nets that carry them in the database: a register's QN net, a clamp's
   output, or an input port behind its port buffer.
2. Each changed register's D pin moves to its new cone, and the released cone cells left without a
   load are removed.
3. The new cells are placed in free rows near the APB logic with every start cell locked, and the
   script checks afterwards that no start cell moved.
4. Each new count register is a scan flop on the nearest clock leaf that has fewer than 30
   registers, the flow's limit for a leaf, and the 32 are stitched by location into a top chain of
   the core clock ahead of an APB register, never at a synchronizer stage. Their scan enable is the net of
   the flop that follows them.
5. Only the new and changed nets are routed, incrementally. Filler cells are put back, antennas
   are checked, and the script writes the database, DEF, netlist and parasitics. The GDS is merged
   with the bank's and the macros' as the top's is.

The ECO has its own sign-off configuration, ``signoff/nfc_top_eco.toml``, with the top's limits,
the patched design and bench, the patched synthesis as the reference of equivalence, a frozen table
that keeps the ports, pins, pin order, outline and the placement of every start cell (the removed
cone cells are listed by name in a file that ``make eco-frozen-list`` writes), and the change's
size as goals: at most 600 cells added and 900 nets routed again.

Building
--------

At commit ddff89f, ``make eco-top`` builds the ECO on that commit's top, ``make signoff`` signs
off the bank and the ECO'd top, and ``make handoff`` writes the views of the ECO'd top. On the top
of ddff89f the ECO stops at its own clock check, since the released leaf next to the first new
leaf goes from 62.5 to 66.0 ps of clock slew at SS. On the top of commit 8210311 it completed and
passed sign-off's frozen, equivalence, placement, routing, electrical and clock checks (record
``runs/eco-01.rst``).
