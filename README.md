# Cirebon-NFC

Cirebon-NFC is the tree-node fetch coalescer of one GPU ray-tracing core. It takes up to four
requests for 64-byte node lines a cycle from the traversal unit, merges requests for the same line,
serves them from four cache banks or from the L1, and returns each line as two 256-bit beats to
every return port with waiting ray slots. The four banks (`nfc_bank`, hardened once and placed four
times) sit on the switched supply VDD_RT. The top (`nfc_top`) holds the request steering, the
return allocator, the multicast crossbar with its 64-line buffer, the clamps, the power sequencer
and the APB registers, and stays on VDD. It is built in ASAP7 at 900 MHz, on a die of 345.9 x 247.1 um.

![The whole die from its GDS: the top's column at the west, the four bank stripes with their data macros, and the M9 grid over them (run top-route-09, whose layout release 1.0 rebuilt byte for byte)](doc/die_layout.png)

**Release 1.0** is commit 15e1246: one `make signoff` from a clean checkout with an empty build
folder rebuilt both levels to GDS and signed off the bank, while the top gave SIGNOFF OPEN on its
die area alone (record `runs/release-1.0.rst`). Check out that commit and run `make signoff` and
`make handoff` to build it again.

Since then the peak window of the testbench takes one fill beat and one data read per bank and
cycle, as the requirements' peak workload asks (0.410 fill lines per bank and cycle before, 0.500
now). On that window the bank's grid needed M5 straps every 1.8 um instead of 2.7, and the bump
map was moved east so that a column of bumps stands beside the banks' west ends. The figures below
are those of the layouts of commit fb1eef7 (records `runs/peak-window-01.rst` and
`runs/top-grid-02.rst`).

- The bank is signed off: SIGNOFF PASS in func, iso and shift at SS, TT and FF (bank-signoff-11).
- The top is **not signed off**: SIGNOFF FAIL (top-signoff-07). 27 checks passed in all three modes, clock and
  constraint checks included; `ir` failed on VDD, 1.885% against 1.7%, and the die-area goal stayed
  open. The VDD row entered `signoff/pending` after that check had run; the drop check alone, run
  again with the row in place, gives OPEN (run top-ir-04).
- The project's own checks passed on these layouts (scan shift, reset, banks off, memory BIST on
  the netlists, flat timing, clock tree, SLVT share), except the top's starting utilization (26.5%
  against 50%).

The die area and the top's utilization were missed by three floorplan attempts each and stay listed
in `signoff/pending`: both are set by the width of the top's column, which about 3,250 nets cross
at its middle. The top's drop on VDD, 1.885% against its share of 1.7%, lies at the east strip,
which takes VDD from the column over one M8 strap in seven, and is listed there too. Scratch layouts
with two VDD straps in eight on M8 and the bank's fill inputs constrained to 720 ps dropped 0.92%
on VDD and kept +29.8 ps of setup, and await their whole sign-off (record `runs/peak-window-01.rst`). The cell
counts are over their estimates at both levels. Power and static IR drop are estimates, because
they rest on the configured macro power and the typical-only SRAM views. Sign-off's drop analysis
takes each bank as an ideal conductor between its supply pins, so its top figures on VDD_RT and
VSS lie well below the hand estimate. This is listed in `signoff/pending` as a `tool:` row, and the
probe `make probe-ir-pieces`, which draws each bank's current at every piece of its pins, stands
in: 1.37% on VDD_RT and 1.43% on VSS against 1.7% (run top-ir-probe-03). The testbench's known
weaknesses and one bank mutant that no test can catch are listed there too.

## Targets

Each figure names the run that measured it and the commit it was built from. Records are in
`runs/`, and the misses stand in `signoff/pending` with their figures.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Requests accepted per cycle, sustained | at least 4.0 | 4.000 | bench `test=workload` in bank-signoff-11 and top-signoff-07, fb1eef7 |
| Beats per return port per cycle, sustained | at least 1.0 | 1.000 | as above |
| Hit latency, uncontended | at most 9 cycles | 9 | as above |
| Peak window: fill beats per bank and cycle | one a cycle (fills each cycle) | 0.500 lines (one beat) a cycle, with one data read a cycle | as above |
| Bank cells (estimate) | about 22,000 | 30,965 at `IN_FLIGHT` 32 (over) | bank-signoff-11, fb1eef7 |
| Top cells (estimate) | about 17,000 | 27,661 (over) | top-signoff-07, fb1eef7 |
| Bank starting utilization | 53% | 53.2% | top-route-10, `make check-utilization`, fb1eef7 |
| Top starting utilization | 50% | 26.5% (missed after three attempts, wire-limited column) | top-route-10, `make check-utilization`, fb1eef7 |
| Die aspect ratio | near 1.4:1 | 1.400:1 (345.924 x 247.05 um) | top-signoff-07, fb1eef7 |
| Die area (goal) | bank at most 16,500 um², top at most 78,000 um² | bank 16,284 um², top 85,461 um² (missed after three attempts) | bank-signoff-11, top-signoff-07, fb1eef7 |
| Channels between banks | at most 12 um | 0.96 um | top-route-10, fb1eef7 |
| Setup and hold, every mode and corner, bank | no negative slack | setup +37.7 ps (func SS), hold +6.5 ps (FF) | bank-signoff-11, fb1eef7 |
| Setup and hold, every mode and corner, top | no negative slack | setup +2.7 ps (func SS), hold +10.3 ps (FF) | top-signoff-07, fb1eef7 |
| Slew, capacitance and fanout, top | within limits | no pin over, worst slew 299.9 ps at SS against 320 | top-signoff-07, fb1eef7 |
| Flat setup and hold across the hierarchy | no negative slack | setup +23.1 ps at SS, hold +7.9 ps at FF | top-route-10, `make check-flat-timing`, fb1eef7 |
| Flat clock insertion delay | at most 595 ps | 562.6 / 411.8 / 326.6 ps at SS / TT / FF | top-route-10, `make check-clock-tree`, fb1eef7 |
| Flat clock skew | at most 100 ps | 81.0 / 57.7 / 49.4 ps at SS / TT / FF | top-route-10, `make check-clock-tree`, fb1eef7 |
| SLVT share | at most 35% of cells | 13.4% (bank 12.7%, top 16.6%) | top-route-10, `make check-slvt`, fb1eef7 |
| Static IR drop, bank | 0.7% at workload power | 0.42% on VDD_RT, 0.47% on VSS | bank-signoff-11, fb1eef7 |
| Static IR drop, top | 1.7% at workload power | **1.885% on VDD (over)**; 1.37% on VDD_RT and 1.43% on VSS with the banks' current spread over their pins, where sign-off's analysis, which takes each bank as an ideal conductor, gives 0.25% and 0.92% (estimates, see above) | top-signoff-07, top-ir-probe-03, fb1eef7 |
| Static IR drop, both levels | 3% at 1.25 times the peak power | 2.24% on VDD_RT, 2.38% on VSS, 2.36% on VDD (sums of the two levels times 1.25, with the probe's top figures) | bank-signoff-11, top-signoff-07, top-ir-probe-03, fb1eef7 |
| DRC | no violation | 0 at both levels | bank-signoff-11, top-signoff-07, fb1eef7 |
| Scan shift through every chain | passes | passes (4 bank chains, 5 top chains) | top-route-10, `make netsim-scan`, fb1eef7 |
| Four-state run with the banks off, then the workload | no unknown at any top output, flop or APB read | passes | top-route-10, `make netsim-off`, fb1eef7 |
| Memory BIST on all 50 macros, netlist | passes | passes | top-route-10, `make netsim-bist`, fb1eef7 |
| Line and branch coverage | at least 90% | bank 100% / 100%, top 99.7% / 99.8% (one branch of the request steering unreached) | bank-signoff-11, top-signoff-07, fb1eef7 |
| Sign-off in func, iso and shift | SIGNOFF PASS at every level | bank SIGNOFF PASS; top SIGNOFF FAIL on the drop on VDD, with the die-area goal open | bank-signoff-11, top-signoff-07, fb1eef7 |

## Building and checking

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the sign-off
command `signoff`, Verilator, Python 3, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst). `rumur` is needed for `make model` only, and
ImageMagick's `convert` for `make pictures` only.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model self-test, sign-off of design, bench and mutants at both levels, the bank through global placement with its log checks and equivalence, the floorplan and scan target check, and the early sign-off of both levels |
| `make signoff` | both levels from the checkout to GDS, the sign-off command on the bank and then the top, and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make final-bank`, `final-top` | one level to GDS, in `build/flow/LEVEL/` (`final.def`, `final.gds`, `final.v`, `final.spef`, `final.sdc`) |
| `make abstract-bank` | the bank's LEF and its Liberty views at SS, TT and FF, each written in a session of its own, in `build/flow/bank/views/` |
| `make netsim` | scan shift, reset, banks-off and memory BIST simulations of the final netlists, and `make netsim-bad-inputs` shows each failing on a planted fault |
| `make check-flat-timing`, `check-clock-tree`, `check-utilization`, `check-slvt` | the project's own physical checks, and `make check-physical-bad-inputs` shows each failing on a bad input |
| `make probe-ir-pieces` | the top's static drop with each bank's current drawn in equal parts at every piece of its supply pins, which stands in for the sign-off figure of the top's grid (see Static IR drop in the specification) |
| `make signoff-sources` | writes the bump map (`doc/bump_map.csv`) and its feed points (`signoff/nfc_top.sources.toml`) again from the die |
| `make model` | both Murphi models and every fix switched off (outside CI, about 8 minutes) |
| `make pictures` | the layout pictures in `doc/` |

## Hand-off

`make handoff` writes every view of both levels from the final layouts into `build/handoff/`, with
a `manifest.csv` that gives each file's level, corner or mode, size and the commit it was built
from. `make handoff-check` reads every view back once, each in a fresh session of the router or, for
the GDS, in KLayout, and fails on a mismatch. `make handoff-bad-input` shows it failing on an
abstract that lacks a pin. Both passed on the views of commit 15e1246 in release 1.0 (`runs/release-1.0.rst`), and again on the layouts of commit fb1eef7 (run handoff-04, record `runs/peak-window-01.rst`).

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
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them
- `doc/model_check.rst`: the protocol model check
- `runs/README.rst`: the table of runs and their records
