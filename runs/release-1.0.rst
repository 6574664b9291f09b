release-1.0: one make signoff from a clean checkout, and the hand-off
=====================================================================

Commit 15e124603d321e778884ec0982f45bd14805efc6 (15e1246) was cloned into a new folder whose
``build/`` was an empty folder, and one script ran there, from 18:31 to 21:47 UTC on 2026-12-21:

::

    make signoff NUM_CORES=8 SIGNOFF_CORES=10 SIGNOFF_ARGS=--record
    make handoff NUM_CORES=8
    make handoff-check NUM_CORES=8

``make signoff`` synthesised and laid out both levels to GDS, ran the sign-off command on the bank
and then on the top, and then the project's own checks. ``make handoff`` had also been started by
hand in the same checkout at 21:37, while the top's sign-off was still running; it wrote every view
in 72 s, so the script's own ``make handoff`` found them current. The later commits change
documents, the run records and a probe outside ``make signoff`` only.

The final DEF of each level, the top's final netlist and the bank's slow Liberty view came out byte
for byte equal to those of top-route-09 (commit edc35e2), so the layout pictures in ``doc/`` and in
that record show this layout.

Verdicts
--------

::

    SIGNOFF PASS nfc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN nfc_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's one open item is its die area, which stands in the pending list:

::

    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 85461 (at most 78000) [open: 85,461 um² (345.924 x 247.050 um) against at most 78,000: ...]

Checks of the top, with the time at which each ended (the bank's 28 checks all passed, in 1,392 s):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 51 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  structure    6 of 6 items passed, 79 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 479 s
    PASS  grid         9 of 9 items passed, 520 s
    PASS  rtl          6 of 6 items passed, 549 s
    PASS  bench        16 of 16 items passed, 610 s
    PASS  crossings    10 of 10 items passed, 614 s
    PASS  parasitics   3 of 3 items passed, 642 s
    PASS  electrical   19 of 19 items passed, 645 s
    PASS  slack        63 of 63 items passed, 647 s
    PASS  corners      14 of 14 items passed, 655 s
    PASS  coverage     3 of 3 items passed, 689 s
    PASS  macros       11 of 11 items passed, 884 s
    PASS  lvs          7 of 7 items passed, 1044 s
    PASS  routing      5 of 5 items passed, 1179 s
    PASS  gatesim      24 of 24 items passed, 1182 s
    PASS  power        4 of 4 items passed, 1474 s
    PASS  ir           3 of 3 items passed, 1932 s
    PASS  drc          3 of 3 items passed, 3794 s
    PASS  mutants      2 of 2 items passed, 3934 s
    PASS  exceptions   3 of 3 items passed, 9420 s
    PASS  clocks       24 of 24 items passed, 9420 s
    PASS  constrained  26 of 26 items passed, 9421 s
    PASS  sdc          30 of 30 items passed, 9429 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s

The clock and constraint checks took 2 h 37 min, most of it in their port-by-port timing audit in
each mode at SS, which ran in the three modes side by side at ``-j 10``. Both runs wrote their
figures with ``--record``; ``runs/signoff.csv`` was renewed from them (the bank's rows were
unchanged).

Setup and hold
--------------

Worst slack in ps, TNS 0 everywhere, on sign-off's extraction with 5% OCV and the specification's
uncertainty:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - bank, func
     - +53.8
     - +99.4
     - +124.4
     - +20.8
     - +11.2
     - +4.3
   * - bank, iso
     - +53.8
     - +99.4
     - +124.4
     - +20.8
     - +14.6
     - +8.7
   * - bank, shift
     - +6,710.7
     - +6,795.9
     - +6,842.8
     - +20.8
     - +11.2
     - +4.3
   * - top, func
     - +21.4
     - +150.2
     - +215.2
     - +23.3
     - +16.2
     - +8.8
   * - top, iso
     - +52.4
     - +288.9
     - +350.4
     - +23.3
     - +16.2
     - +8.8
   * - top, shift
     - +538.4
     - +725.2
     - +829.8
     - +23.3
     - +16.2
     - +8.8

The bank's worst setup figure is its output path to ``lane_ready[0]``; its worst register path is
+57.7 ps at SS. The top's worst is ``fill3_valid`` into bank 3's ``fill_valid``, and its worst
hold ``u_xbar.line_owes[102]`` to ``[103]`` at FF.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank
     - Top
   * - static IR drop at the workload's power (limit 0.7% bank, 1.7% top)
     - 0.52% VDD_RT, 0.60% VSS
     - VDD 1.24%, VDD_RT 0.21%, VSS 0.73% (sign-off); VDD_RT 1.65%, VSS 1.51% with the banks'
       current spread over their pins (top-ir-probe-01)
   * - power, workload, SS
     - 74.0 mW
     - 321.3 mW, the four banks included
   * - DRC
     - 0
     - 0 (the deck ran on 175 of the die's 875 windows)
   * - slew, worst (limit 150 ps in the bank, 320 ps at the top)
     - 137.1 ps
     - 249.1 ps
   * - clock slew at TT (limit 60 ps)
     - 52.7 ps
     - 52.4 ps
   * - port skew at SS (limit 55.6 ps)
     - 41.6 ps
     - 16.5 ps
   * - line / branch coverage
     - 100% / 100%
     - 99.7% / 99.8%
   * - mutants, all / control
     - 29 of 30, 14 of 20
     - 28 of 30, 17 of 20
   * - die
     - 269.244 x 60.48 um, 16,284 um² (goal at most 16,500)
     - 345.924 x 247.05 um, 85,461 um² (goal at most 78,000, open), 1.400:1
   * - cells at synthesis
     - 30,965
     - 27,661

The top's five surviving mutants touch cases that the testbench weaknesses of the pending list
name: the order of a round-robin pick, the fill-buffer term of a bank's idle, the first stage of
the APB side's reset synchroniser, the victim pointer, and a port select while no grant is valid.
The bank's seven survivors (one of all mutants, six of the control set) are in the round-robin
pick, the victim pointer (three), the BIST start while a run is under way, the beat data register's
load, and the fill slot drop of the miss and fill unit. The last one cannot be caught by any test
as far as the RTL was read (a dropped slot's cleared check flag already stops its write), and it
stands in the pending list as ``mutant-equivalent-slot_drop``.

The project's own checks
------------------------

::

    bank scan shift: PASS in 2 s (NETSIM PASS)
    top scan shift: PASS in 4 s (NETSIM PASS)
    controls after reset: PASS in 2 s (NETSIM PASS)
    banks off in the workload run: PASS in 6 s (NETSIM PASS: banks off and power-up)
    banks off in the sleep run: PASS in 18 s (NETSIM PASS: 12 off windows, top outputs and 5022 state bits known in all 2297 cycles)
    memory BIST: PASS in 2 s (NETSIM PASS)

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
                        (ps)       (ns)       (ps)       (ns)
    func   SS           19.3      0.000       21.3      0.000
    iso    SS           34.7      0.000       21.3      0.000
    shift  SS          529.4      0.000       21.3      0.000
    func   FF          220.7      0.000        7.6      0.000
    iso    FF          310.2      0.000        7.6      0.000
    shift  FF          826.0      0.000        7.6      0.000
    FLAT TIMING PASS

    corner   sinks macro pins  insertion   earliest     skew   (ps, from the clk port)
    SS       24396         66      541.7      458.8     82.8
    TT       24396         66      400.1      335.7     64.4
    FF       24396         66      322.0      266.2     55.7
    CLOCK TREE PASS

    level  stage                  cells  cell area  free core  blocks  utilization
    bank   start of placement    31,081      4,566      8,576      12        53.2%
    top    start of placement    27,708      4,226     15,937       6        26.5%
    PASS bank: starting utilization 53.2%, target 53% +-3
    FAIL top: starting utilization 26.5%, target 50% +-3
    UTILIZATION FAIL

    design (4 banks)   182,128   25,406  132,455   24,267       13.3%
    SLVT PASS

The scan run shifted through the 4 chains of the bank and the 5 of the top (four of 6,077 to 6,097
flops through the banks, one of 76 on ``pclk``). The bump map and feed points written from the die
equal the committed ones. The utilization check fails on the top's starting utilization, which is
listed; ``make signoff`` therefore ended with exit code 2 after every check had run (``-k``).

Hand-off
--------

``make handoff`` wrote the 24 views of the manifest, each marked with commit 15e124603d32, and the
load test read them back:

::

    PASS pins         top   LEF nfc_top.lef against the netlist: 2719 pins
    PASS pins         top   Liberty nfc_top_slow against the netlist: 2719 pins
    PASS parasitics   top   39347 nets; unannotated drivers with loads: 0; without loads: 0
    PASS upf          top   PD_RT holds u_bank0 u_bank1 u_bank2 u_bank3
    PASS bumps        top   35 bumps (VDD 5, VDD_RT 13, VSS 17); bumps on no M9 supply pin of their net in the LEF: 0
    PASS gds          top   nfc_bank placed 4 times, 4 in the netlist
    PASS pins         bank  LEF nfc_bank.lef against the netlist: 907 pins
    HANDOFF LOAD TEST PASS

What the load test does not judge is listed in handoff-03 and is unchanged.

Exit criteria
-------------

.. list-table::
   :header-rows: 1

   * - Criterion of the requirements
     - Figure
     - Met
   * - every level signs off in all three modes
     - bank SIGNOFF PASS; top SIGNOFF OPEN, every check passed in func, iso and shift but the die
       area goal, 85,461 um² against at most 78,000
     - missed at the top, on the die area only
   * - with the IR target met: at most 3% at 1.25 times the peak power
     - bank and top add up at the workload's power to 2.17% on VDD_RT and 2.11% on VSS with the
       probe's top figures, and 1.24% on VDD (the top's only), which is 2.71%, 2.64% and 1.55% at
       1.25 times that power; with sign-off's own top figures 0.73% and 1.33%
     - met, on the peak window of 0.41 fill lines per bank and cycle, near the 0.416 that the
       credit loop allows (see the pending list)
   * - four-state netlist simulation with the bank outputs forced unknown while off, then the
       sustained workload after power-up
     - no top output, flop or APB read unknown in 12 off windows; the workload passes after
       power-up
     - met
   * - memory BIST on all 50 macros in netlist simulation
     - passes
     - met
   * - hand over GDS, abstract, UPF and bump map
     - built by ``make handoff`` and read back by ``make handoff-check``
     - met

The design is not signed off: the top's verdict is SIGNOFF OPEN.

Not run
-------

- ``signoff run --release`` was not run, since the top has an open item.
- The drop probe (``make probe-ir-pieces``) is not part of ``make signoff``; its figures are from
  top-ir-probe-01, on the same layout.
- The run was made with the machine's own home folder, not an empty one; continuous integration
  runs with an empty one.

Pending at this release
-----------------------

- ``nfc_top:goals:die_area_um2``: 85,461 um² against at most 78,000, missed by three floorplan
  attempts (the column's width, set by about 3,250 crossing nets).
- ``top-utilization``: 26.5% against 50%, same cause and attempts.
- ``bank-cells`` and ``top-cells``: 30,965 and 27,661 cells against the estimates of 22,000 and
  17,000.
- ``ir-block-model`` (``tool:``): sign-off's drop analysis takes each bank as an ideal conductor
  between its pins; the probe stands in.
- ``ir-peak-window``: the power rests on 0.41 fill lines per bank and cycle, against the one line
  every two cycles that fills each cycle would give.
- The testbench weaknesses (``bench-weakness-*``), each with its test, and the surviving bank
  mutant that no test can catch (``mutant-equivalent-slot_drop``).
