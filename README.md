# Cirebon-NFC

Cirebon-NFC is the tree-node fetch coalescer of one GPU ray-tracing core. It takes up to four
requests for 64-byte node lines a cycle from the traversal unit, merges requests for the same line,
serves them from four cache banks or from the L1, and returns each line as two 256-bit beats to
every return port with waiting ray slots. The four banks (`nfc_bank`, hardened once and placed four
times) sit on the switched supply VDD_RT. The top (`nfc_top`) holds the request steering, the
return allocator, the multicast crossbar with its 64-line buffer, the clamps, the power sequencer
and the APB registers, and stays on VDD. It is built in ASAP7 at 900 MHz, on a die of 348.0 x 248.9 um.

The APB register ERRCOUNT (offset 0x018) counts the stray fills of each bank. The APB crossing
keeps its outcome through short core resets: the APB side reads the core reset only through a
synchronizer, and the core side serves no request that was raised before the APB side saw a
reset. **Release 1.0** is commit 15e1246: check out that commit and run `make signoff` and
`make handoff` to build it again (record `runs/release-1.0.rst`). The ECO that first added
ERRCOUNT to a routed top (`eco/`, *Cirebon-NFC ERRCOUNT ECO*) is not part of the build, and it
runs at commit ddff89f.

![The whole die from its GDS: the top's column at the west, the four bank stripes with their data macros, and the grid over them (layouts of commit 5588d75, top-signoff-12)](doc/die_layout.png)

**The design is not signed off.** On the layouts of commit 5588d75 (record
`runs/top-signoff-12.rst`), which `make signoff` built again unchanged from a clean checkout of
commit 818dcfe (bank-signoff-17 and top-signoff-13, record `runs/top-signoff-13.rst`):

- The bank is signed off: SIGNOFF PASS in func, iso and shift at SS, TT and FF (bank-signoff-16).
- The top gives SIGNOFF OPEN (top-signoff-12): every check passes, and only the die-area goal
  stays open.
- The project's own checks pass, except the top's starting utilization (25.5% against 50%).
Every miss stands in `signoff/pending` with its figure and cause. The die area and the top's
utilization were missed by three floorplan attempts each: both are set by the width of the top's
column, which about 3,250 nets cross at its middle. The cell counts are over their estimates at
both levels. Power and static IR drop are estimates, because they rest on the configured macro
power and the typical-only SRAM views. Sign-off's drop analysis takes each bank as an ideal
conductor between its supply pins, so its top figures on VDD_RT and VSS lie well below the hand
estimate. This is listed as a `tool:` row, and the probe `make probe-ir-pieces`, which draws each
bank's current at every piece of its pins, stands in. The testbench's known weaknesses, one bank
mutant that no test can catch and one top mutant that no run at the signed-off clocks can catch
are listed there too.

## Targets

Each figure names the run that measured it and the commit it was built from. Records are in
`runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Requests accepted per cycle, sustained | at least 4.0 | 4.000 | bench `test=workload` in bank-signoff-16 and top-signoff-12, 5588d75 |
| Beats per return port per cycle, sustained | at least 1.0 | 1.000 | as above |
| Hit latency, uncontended | at most 9 cycles | 9 | as above |
| Peak window: fill beats per bank and cycle | one a cycle (fills each cycle) | 0.500 lines (one beat) a cycle, with one data read a cycle, for an L1 that takes each bank's port to be the one seen four line slots before and, where it can, sends a line of a way that the bank cannot read while the line is written (*Cirebon-NFC design specification*, Sustained throughput) | as above |
| Bench at `IN_FLIGHT` 64 | every run passes | 16 of 16 on RTL | bench-04, 928af63 |
| APB access cut by a core reset | ends with `pslverr` and takes no effect, or completes with the data of before the reset | 252 cut SCRATCH writes, 84 STATUS reads, 42 CTRL writes, 255 double-reset trials and 20 trains pass; the RTL before the repair gave 87 late writes in 252 trials | bench `test=core_reset` in top-signoff-12, 5588d75 |
| Bank cells (estimate) | about 22,000 | 31,741 at `IN_FLIGHT` 32 (over) | bank-signoff-16, 5588d75 |
| Top cells (estimate) | about 17,000 | 28,000 at the start of placement (over) | top-signoff-12, `make check-utilization`, 5588d75 |
| Bank starting utilization | 53% | 53.2% | `make check-utilization`, 5588d75 |
| Top starting utilization | 50% | 25.5% (missed after three attempts, wire-limited column) | `make check-utilization`, 5588d75 |
| Die aspect ratio | near 1.4:1 | 1.398:1 (347.976 x 248.940 um) | top-signoff-12, 5588d75 |
| Die area (goal) | bank at most 16,500 um², top at most 78,000 um² | bank 16,408 um², top 86,625 um² (missed after three attempts) | bank-signoff-16, top-signoff-12, 5588d75 |
| Channels | at most 12 um | 12.00 um in the bank, 0.96 um between banks | `make ci-floorplan`, 8210311; top-route-10 |
| Setup and hold, every mode and corner, bank | no negative slack | setup +20.6 ps (func SS), hold +8.9 ps (FF) | bank-signoff-16, 5588d75 |
| Setup and hold, every mode and corner, top | no negative slack | setup +31.8 ps (func SS, `fill1_beat` into bank 1), hold +10.3 ps (FF) | top-signoff-12, 5588d75 |
| Flat setup and hold across the hierarchy | no negative slack | setup +40.1 ps at SS, hold +9.5 ps at FF | `make check-flat-timing`, 5588d75 |
| Flat clock insertion delay, with the derates | at most 595 ps | 552.8 / 421.1 / 347.8 ps at SS / TT / FF | `make check-clock-tree`, 5588d75 |
| Flat clock skew, with the derates | at most 100 ps | 76.6 / 65.8 / 60.6 ps at SS / TT / FF | `make check-clock-tree`, 5588d75 |
| SLVT share | at most 35% of cells | 15.0% (bank 14.6%, top 16.8%) | `make check-slvt`, 5588d75 |
| Static IR drop, bank | 0.7% at workload power | 0.47% on VDD_RT and on VSS | bank-signoff-16, 5588d75 |
| Static IR drop, top | 1.7% at workload power | 0.82% on VDD; 1.19% on VDD_RT and 1.29% on VSS with the banks' current spread over their pins, where sign-off, which takes each bank as an ideal conductor, gives 0.19% and 0.91% (estimates, see above) | top-signoff-12, top-ir-probe-07, 5588d75 |
| Static IR drop, both levels | 3% at 1.25 times the peak power | 2.08% on VDD_RT, 2.20% on VSS, 1.02% on VDD (sums of the two levels times 1.25, with the probe's top figures) | bank-signoff-16, top-ir-probe-07, 5588d75 |
| Scan shift through every chain | passes | passes (4 bank chains, 5 top chains) | `make netsim-scan`, 5588d75 |
| Four-state run with the banks off, then the workload | no unknown at any top output, flop or APB read | passes | `make netsim-off`, 5588d75 |
| Memory BIST on all 50 macros, netlist | passes | passes | `make netsim-bist`, 5588d75 |
| Clock-pin slew at typical, top | at most 60 ps | 42.2 ps | top-signoff-12, 5588d75 |
| DRC and LVS | no violation | pass at both levels | bank-signoff-16, top-signoff-12, 5588d75 |
| Line and branch coverage | at least 90% | top 99.7% / 99.7% (four lines and one branch of the request steering, and the APB side's wait for an acknowledge still high, unreached), bank 100% | bank-signoff-16, top-signoff-12, 5588d75 |
| Sign-off in func, iso and shift | SIGNOFF PASS at every level | bank SIGNOFF PASS; top SIGNOFF OPEN on the die-area goal alone | bank-signoff-16, top-signoff-12, 5588d75 |

## Building and checking

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the sign-off
command `signoff`, Verilator, Python 3, Yosys with its SystemVerilog frontend (for `make check-reset-views`), and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst). `rumur` is needed for `make model` only, and
ImageMagick's `convert` for `make pictures` only.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model self-test, sign-off of design, bench and mutants at both levels, the bank through global placement with its log checks and equivalence, the floorplan and scan target check, the early sign-off of both levels, and the reset-view check with its bad input |
| `make signoff` | both levels from the checkout to GDS, the sign-off command on the bank and then on the top, and the project's own checks with the drop probe; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make signoff-bank`, `signoff-top`, `own-checks` | each of those steps alone |
| `make final-bank`, `final-top` | one level to GDS, in `build/flow/LEVEL/` (`final.def`, `final.gds`, `final.v`, `final.spef`, `final.sdc`) |
| `make abstract-bank` | the bank's LEF and its Liberty views at SS, TT and FF, each written in a session of its own, in `build/flow/bank/views/` |
| `make netsim` | scan shift, reset, banks-off and memory BIST simulations of the final netlists, and `make netsim-bad-inputs` shows each failing on a planted fault |
| `make check-flat-timing`, `check-clock-tree`, `check-utilization`, `check-slvt` | the project's own physical checks, and `make check-physical-bad-inputs` shows each failing on a bad input |
| `make check-reset-views` | on the elaborated RTL, the output of a reset synchronizer that watches another domain's reset reaches no flop except through a synchronizer; `make check-reset-views-bad-input` shows it failing |
| `make probe-ir-pieces` | the top's static drop with each bank's current drawn in equal parts at every piece of its supply pins, which stands in for the sign-off figure of the top's grid (see Static IR drop in the specification) |
| `make signoff-sources` | writes the bump map (`doc/bump_map.csv`) and its feed points (`signoff/nfc_top.sources.toml`) again from the die |
| `make model` | both Murphi models and every fix switched off (outside CI, about 8 minutes) |
| `make pictures` | the layout pictures in `doc/` |

## Hand-off

`make handoff` writes every view of both levels from the final layouts into `build/handoff/`, with
a `manifest.csv` that gives each file's level, corner or mode, size and the commit it was built
from. `make handoff-check` reads every view back once, each in a fresh session of the router or, for
the GDS, in KLayout, and fails on a mismatch. `make handoff-bad-input` shows it failing on an
abstract that lacks a pin. Both passed on the views of commit 15e1246 in release 1.0
(`runs/release-1.0.rst`), and `make handoff handoff-check` passed again on the layouts of commit
5588d75, built from a clean checkout of commit 818dcfe (run handoff-07, record
`runs/top-signoff-13.rst`).

| View | File under `build/handoff/` | How it is made |
|---|---|---|
| GDS | `nfc_top.gds`, `nfc_bank.gds` | Copies of the final layouts. The top's holds the four banks, and the bank's via cells carry its name. |
| LEF abstract | `nfc_top.lef`, `nfc_bank.lef` | Written from each final database, with every layer in use obstructed. The top's supply pins are its M9 straps, and each bump lands on one of its own net. The bank's supply pins are on M6. |
| Liberty | `nfc_top_{slow,typical,fast}.lib`, `nfc_bank_{slow,typical,fast}.lib` | One session a corner on the final database and its parasitics, without input drivers. The top's are timed through the banks' own views. All are estimates, because the SRAM macros have typical views only, and each says so in its header. |
| Netlist | `nfc_top.v`, `nfc_bank.v` | The final netlists. The top instantiates `nfc_bank` four times. |
| SPEF | `nfc_top.spef`, `nfc_bank.spef` | The flow's extraction after routing. ASAP7 has one set of extraction rules, so one file serves SS, TT and FF. |
| SDC | `nfc_top.sdc`, `nfc_bank.sdc`, and `_func`, `_iso`, `_shift` of each | The committed constraints, and for each mode a wrapper that sets the mode as sign-off does and sources them. |
| UPF | `nfc_top.upf` | Copy of `upf/nfc_top.upf`. |
| Bump map | `bump_map.csv` | Copy of `doc/bump_map.csv`, with each bump's net, centre and 25 um pad. |

A mode wrapper must be read after the netlist and its parasitics, because the port budgets count
from the mean clock arrival at the registers. The constraints take that count from the sign-off
command's SDC procedures, so a reader needs them installed. The Liberty views describe the
functional clocks and have no arc to `scan_out[0]` to `scan_out[3]`, which are held at 0 while
`test_mode` is 0. The integration notes (`doc/integration.rst`) give the pins, bumps, currents,
clocks and port budgets that chip integration needs.

## Documents

- `doc/spec.rst`: the design specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports and registers, and the outcome wherever requests meet
- `doc/integration.rst`: the integration notes for chip integration
- `doc/design_review.rst`: faults found in the plan, the ERRCOUNT ECO and the APB crossing, their fixes and the tests that cover them
- `doc/eco.rst`: the ERRCOUNT ECO, which runs at commit ddff89f
- `doc/model_check.rst`: the protocol model check
- `runs/README.rst`: the table of runs and their records
