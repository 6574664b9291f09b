Runs
====

Each row is one run of the flow that decided something. The record named in the last column gives
the failing paths or report lines, the diagnosis and the fix that followed. Slacks are at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 33 ps of setup uncertainty; up to placement they are
taken with ideal clocks, after the clock tree with the built tree (in the flow's own mode, which also
times the scan enable at the core period), and at sign-off on extracted parasitics, worst over modes
and corners. Overflow is the early global route's total overflow in tracks.
DRC is the router's violation count at the end of detailed routing, or sign-off's DRC where the run
is a sign-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - bank-synth-01
     - bank
     - 88fa34f, IN_FLIGHT 64
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 5,605 (42,398 cells)
     - `bank-synth-01 <bank-synth-01.rst>`_
   * - bank-synth-02
     - bank
     - 88fa34f, IN_FLIGHT 32
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 3,997 (29,750 cells)
     - `bank-synth-01 <bank-synth-01.rst>`_
   * - bank-groute-54
     - bank
     - 88fa34f, IN_FLIGHT 64
     - global route
     - -110.3
     - -14.2
     - 
     - 75,245
     - 
     - 
     - `bank-groute-01 <bank-groute-01.rst>`_
   * - bank-groute-65
     - bank
     - 88fa34f, IN_FLIGHT 64
     - global route
     - -88.0
     - -6.0
     - 
     - 66,351
     - 
     - 6,001 placed
     - `bank-groute-01 <bank-groute-01.rst>`_
   * - top-column-65
     - top
     - ec24d04, dummy bank view
     - global route
     - 
     - 
     - 
     - 48
     - 
     - 
     - `top-column-01 <top-column-01.rst>`_
   * - top-place-01
     - top
     - 1528814, IN_FLIGHT 32, bank abstract from placement
     - global route
     - -32.4
     - -0.46
     - +7.4
     - 170
     - 
     - 4,180 placed
     - `top-place-01 <top-place-01.rst>`_
   * - bank-place-02
     - bank
     - bb078ce, IN_FLIGHT 32
     - global route
     - +57.1
     - 0
     - 
     - 14,002
     - 
     - 4,475 placed
     - `bank-place-02 <bank-place-02.rst>`_
   * - top-place-02
     - top
     - bb078ce, clamp gates kept
     - placement
     - -20.5
     - -0.10
     - 
     - 
     - 
     - 4,187 placed
     - `top-place-01 <top-place-01.rst>`_
   * - bank-route-01
     - bank
     - 7c63be5, IN_FLIGHT 32
     - GDS
     - +13.8
     - 0
     - +10.1
     - 3,862
     - 0
     - 5,052 final
     - `bank-route-01 <bank-route-01.rst>`_
   * - bank-signoff-01
     - bank
     - layout of bank-route-01
     - sign-off
     - +17.6
     - 0
     - +9.4
     -
     - 0
     - 5,052 final
     - `bank-route-01 <bank-route-01.rst>`_
   * - top-route-01
     - top
     - 0c123cf, bank-route-01 views
     - GDS
     - -95.7
     - -0.44
     - +9.9
     - 138
     - 0
     -
     - `top-route-01 <top-route-01.rst>`_
   * - bank-route-02
     - bank
     - 97edca3, channel regions
     - GDS
     - +1.8
     - 0
     - +10.0
     - 2,649
     - 0
     - 5,047 final
     - `bank-route-02 <bank-route-02.rst>`_
   * - bank-signoff-02
     - bank
     - layout of bank-route-02
     - sign-off
     - +6.6
     - 0
     - +9.7
     -
     - 0
     - 5,047 final
     - `bank-signoff-02 <bank-signoff-02.rst>`_
   * - top-route-02
     - top
     - 0e73356, bank-route-02 views
     - GDS
     - -111.0
     - -0.39
     - +10.0
     - 6
     - 0
     - 5,025 final
     - `top-signoff-02 <top-signoff-02.rst>`_
   * - top-signoff-02
     - top
     - layout of top-route-02
     - sign-off (stopped)
     - met
     - 0
     - met
     -
     - not run
     -
     - `top-signoff-02 <top-signoff-02.rst>`_
   * - bank-signoff-03
     - bank
     - 301557a, M5 straps 0.216 um
     - sign-off
     - -5.9
     - -0.016
     - +8.9
     -
     - 0
     - 5,035 final
     - `bank-signoff-03 <bank-signoff-03.rst>`_
   * - top-route-03
     - top
     - b5b372f, bank-signoff-03 views
     - GDS
     - -126.3
     - -0.44
     - +10.0
     - 31
     - 0
     - 4,957 final
     - `top-signoff-03 <top-signoff-03.rst>`_
   * - top-signoff-03
     - top
     - layout of top-route-03
     - sign-off
     - -45.4
     - -0.087
     - met
     -
     - not finished
     - 4,957 final
     - `top-signoff-03 <top-signoff-03.rst>`_
   * - top-signoff-04
     - top
     - layout of top-route-03
     - sign-off (full)
     - -45.4
     - -0.087
     - +8.1
     -
     - fail (M4.W.3, M5.AUX.3)
     - 4,957 final
     - `top-signoff-04 <top-signoff-04.rst>`_
   * - bank v20
     - bank
     - 97edca3, outputs at 150 ps, routed repair
     - sign-off, three checks
     - -11.9
     -
     - +8.7
     -
     - 0 (router)
     -
     - `bank-signoff-04 <bank-signoff-04.rst>`_
   * - bank v21
     - bank
     - as v20, repair aimed at 20 ps
     - sign-off, three checks
     - +7.2
     - 0
     - +7.1
     -
     - 0 (router)
     -
     - `bank-signoff-04 <bank-signoff-04.rst>`_
   * - bank v24
     - bank
     - as v21, channel clock buffers
     - sign-off, three checks
     - +8.9
     - 0
     - +9.7
     -
     - 0 (router)
     -
     - `bank-signoff-04 <bank-signoff-04.rst>`_
   * - top v20
     - top
     - two bump columns, repair at 20 ps
     - sign-off, three checks
     - -41.1
     -
     -
     -
     - 0 (router)
     -
     - `top-route-04 <top-route-04.rst>`_
   * - top v22
     - top
     - as v20, denser column grid, repair at 40 ps
     - sign-off, three checks
     - -23.9
     -
     -
     -
     - 0 (router)
     -
     - `top-route-04 <top-route-04.rst>`_
   * - top v24
     - top
     - as v22, bank clock skew step
     - sign-off, three checks
     - +11.3
     - 0
     -
     -
     - 0 (router)
     -
     - `top-route-05 <top-route-05.rst>`_
   * - top-route-06
     - both
     - ebb41f6
     - GDS
     - +4.7 top, +10.8 bank (router)
     - 0
     - +7.8 top, +7.6 bank
     -
     - 0 / 0
     - 5,150 bank, 4,985 top
     - `top-route-06 <top-route-06.rst>`_
   * - bank-signoff-05
     - bank
     - b04ad4c, layout of top-route-06
     - sign-off (full), PASS
     - +8.9
     - 0
     - +9.7
     -
     - 0
     - 5,150 final
     - `bank-signoff-05 <bank-signoff-05.rst>`_
   * - top-signoff-05
     - top
     - ebb41f6, layout of top-route-06
     - sign-off, all but four checks
     - +4.0
     - 0
     - +6.9
     -
     - 4,075 (M4.W.3, tool row)
     - 4,985 final
     - `top-signoff-05 <top-signoff-05.rst>`_
   * - bank-stripe-64.8
     - bank
     - 516febb, stripe 64.8 um
     - global route (early)
     - +24.9
     - 0
     -
     - 3,352
     -
     - 4,946 placed
     - `bank-aspect-01 <bank-aspect-01.rst>`_
   * - bank-stripe-60.48
     - bank
     - ec8eac0, stripe 60.48 um
     - global route (early)
     - +30.0
     - 0
     -
     - 6,129
     -
     - 4,876 placed
     - `bank-aspect-01 <bank-aspect-01.rst>`_
   * - bank-aspect-01
     - bank
     - 59fa4f1, stripe 60.48 um, tags at the west
     - global route (early)
     - +42.5
     - 0
     -
     - 3,258
     -
     - 4,877 placed
     - `bank-aspect-01 <bank-aspect-01.rst>`_
   * - bank-aspect-02
     - bank
     - 9e80522, as -01, no M6 over the masks
     - global route (early)
     - +46.9
     - 0
     -
     - 5,029
     -
     - 4,875 placed
     - `bank-aspect-02 <bank-aspect-02.rst>`_
   * - bank-aspect-03
     - bank
     - f7397f8, stripe 60.48 um, 12 um mask channels
     - global route (early)
     - +65.4
     - 0
     -
     - 2,936
     -
     - 4,902 placed
     - `bank-aspect-03 <bank-aspect-03.rst>`_
   * - handoff-01
     - both
     - 9c724d2, layouts of top-route-06
     - hand-off views and their load test, PASS
     -
     -
     -
     -
     -
     -
     - `handoff-01 <handoff-01.rst>`_
   * - bench-01
     - bank and top
     - 6676cc0
     - bench (``--only lock,design,bench``), PASS
     -
     -
     -
     -
     -
     -
     - `bench-01 <bench-01.rst>`_
   * - top-column-70.2-ref
     - top
     - 516febb, placement of top-route-06
     - global route (early)
     - -39.9
     - -0.062
     -
     - 5,466
     -
     -
     - `top-column-02 <top-column-02.rst>`_
   * - top-column-70.2
     - top
     - d5e1e15, column 70.2 um
     - global route (early)
     - -27.2
     - -0.033
     -
     - 1,033
     -
     -
     - `top-column-02 <top-column-02.rst>`_
   * - top-column-70.2-fenced
     - top
     - d5e1e15, 70.2 um, registers and far selects fenced
     - global route (early)
     - -69.5
     - -0.749
     -
     - 30,426
     -
     -
     - `top-column-02 <top-column-02.rst>`_
   * - top-column-70.2-registers
     - top
     - d5e1e15, 70.2 um, registers fenced
     - global route (early)
     - -785.7
     - -287.9
     -
     - 35,019
     -
     -
     - `top-column-02 <top-column-02.rst>`_
   * - top-column-70.2-lists
     - top
     - d5e1e15, 70.2 um, lists fenced
     - global route (early)
     - -22.4
     - -0.033
     -
     - 46,610
     -
     -
     - `top-column-02 <top-column-02.rst>`_
   * - top-column-59.4
     - top
     - d5e1e15, column 59.4 um
     - global route (early), placement diverged
     - -736.5
     - -275.1
     -
     - 181,813
     -
     -
     - `top-column-02 <top-column-02.rst>`_
   * - top-column-54.0
     - top
     - d5e1e15, column 54.0 um
     - global route (early), placement diverged
     - -500.7
     - -33.8
     -
     - 203,968
     -
     -
     - `top-column-02 <top-column-02.rst>`_
   * - top-column-53.46
     - top
     - d5e1e15, column 53.46 um
     - global route (early), placement diverged
     - -631.3
     - -241.8
     -
     - 264,562
     -
     -
     - `top-column-02 <top-column-02.rst>`_
   * - top-column-53.46-untimed
     - top
     - d5e1e15, 53.46 um, placement not timing-driven
     - global route (early)
     - -53.1
     - -0.114
     -
     - 42,945
     -
     -
     - `top-column-02 <top-column-02.rst>`_
   * - top-column-48.6
     - top
     - d5e1e15, column 48.6 um
     - global route (early)
     - -28.2
     - -0.057
     -
     - 86,029
     -
     -
     - `top-column-02 <top-column-02.rst>`_
   * - g1 (scratch)
     - top
     - 441095d, new grid on the 64.8 um stripe
     - sign-off ir, slack, electrical
     - -10.6
     - -0.015
     - +6.0
     -
     -
     -
     - `top-grid-01 <top-grid-01.rst>`_
   * - bank-signoff-06
     - bank
     - 0892a52, stripe 60.48 um
     - sign-off
     - +21.5
     - 0
     - +9.0
     -
     - 0
     - 5,071 final
     - `bank-signoff-06 <bank-signoff-06.rst>`_
   * - top_se1
     - top
     - 0892a52, stripe 60.48 um
     - sign-off slack, electrical
     - +4.0
     - 0
     - +7.6
     -
     -
     -
     - `top-grid-01 <top-grid-01.rst>`_
   * - f2_se
     - top
     - 8d48ec8, bank M7 per bank
     - sign-off slack, electrical
     - +14.6
     - 0
     - +9.5
     -
     -
     -
     - `top-grid-01 <top-grid-01.rst>`_
   * - bank-signoff-07
     - bank
     - c23b4c8, stripe 60.48 um
     - sign-off, PASS
     - +57.7
     - 0
     - +4.3
     -
     - 0
     - 5,044 final
     - `bank-signoff-07 <bank-signoff-07.rst>`_
   * - bench-02
     - bank and top
     - f19afac, then 115fed3
     - bench FAIL, then bench, coverage and mutants PASS
     -
     -
     -
     -
     -
     -
     - `bench-02 <bench-02.rst>`_
   * - handoff-02
     - both
     - d355ab6, layouts of bank-signoff-07
     - hand-off views and their load test, PASS
     -
     -
     -
     -
     -
     -
     - `handoff-02 <handoff-02.rst>`_
   * - bank-signoff-08
     - bank
     - f355e31, layout of bank-signoff-07
     - sign-off, FAIL (netlist bench)
     - +57.7
     - 0
     - +4.3
     -
     - 0
     - 5,044 final
     - `bank-signoff-08 <bank-signoff-08.rst>`_
   * - top-route-07
     - both
     - f355e31
     - GDS, sign-off slack and electrical FAIL (one slew)
     - +35.7 top (sign-off)
     - 0
     - +10.1 top (sign-off)
     -
     - 0 / 0
     - 5,044 bank, 4,888 top
     - `top-route-07 <top-route-07.rst>`_
   * - top-route-08
     - top
     - abe6a39
     - GDS, sign-off slack and electrical FAIL (one port buffer)
     - +18.9 (sign-off)
     - 0
     - +8.6 (sign-off)
     -
     - 0
     -
     - `top-route-08 <top-route-08.rst>`_
   * - top-route-09
     - both
     - edc35e2
     - GDS, sign-off slack and electrical PASS
     - +21.4 top (sign-off)
     - 0
     - +8.8 top (sign-off)
     -
     - 0 / 0
     - 5,044 bank, 4,901 top
     - `top-route-09 <top-route-09.rst>`_
   * - handoff-03
     - both
     - edc35e2, layouts of top-route-09
     - hand-off views and their load test, PASS
     -
     -
     -
     -
     -
     -
     - `handoff-03 <handoff-03.rst>`_
   * - bank-signoff-09
     - bank
     - edc35e2, layout of top-route-09
     - sign-off, PASS
     - +53.8
     - 0
     - +4.3
     -
     - 0
     - 5,044 final
     - `bank-signoff-09 <bank-signoff-09.rst>`_
   * - top-signoff-06
     - top
     - edc35e2, layout of top-route-09
     - sign-off, no verdict: 20 checks passed, clocks, sdc, constrained and exceptions not ended
     -
     - 0
     -
     -
     - 0
     - 4,901 final
     - `top-signoff-06 <top-signoff-06.rst>`_
   * - top-ir-probe-01
     - top
     - edc35e2, layout of top-route-09
     - sign-off's drop check alone, with each bank's current spread over its pin pieces
     -
     -
     -
     -
     -
     -
     - `top-ir-probe-01 <top-ir-probe-01.rst>`_
   * - release-1.0
     - bank
     - 15e1246, clean checkout, layout equal to top-route-09
     - sign-off, PASS
     - +53.8
     - 0
     - +4.3
     -
     - 0
     - 5,044 final
     - `release-1.0 <release-1.0.rst>`_
   * - release-1.0
     - top
     - 15e1246, clean checkout, layout equal to top-route-09
     - sign-off, OPEN: 28 checks passed, the die area goal open
     - +21.4
     - 0
     - +8.8
     -
     - 0
     - 4,901 final
     - `release-1.0 <release-1.0.rst>`_
   * - peak-window-01 (bench)
     - both
     - bc6ec7e, bench only
     - sign-off's lock, design and bench on RTL: peak window at 0.500 fill lines per bank and cycle
     -
     -
     -
     -
     -
     -
     - `peak-window-01 <peak-window-01.rst>`_
   * - top-grid-02
     - top
     - 1ed42cd, layout equal to release-1.0
     - scratch drop runs of candidate bump maps, then the new map; make final-top gave the same DEF
     -
     -
     -
     -
     -
     -
     - `top-grid-02 <top-grid-02.rst>`_
   * - bank-signoff-10
     - bank
     - 1ed42cd, layout of release-1.0
     - sign-off, FAIL: ir, 0.718% on VSS
     - +53.8
     - 0
     - +4.3
     -
     - 0
     - 5,044 final
     - `peak-window-01 <peak-window-01.rst>`_
   * - top-window-01
     - top
     - 1ed42cd, layout of release-1.0
     - sign-off's function, grid, power and drop checks alone, all passed
     -
     -
     -
     -
     -
     -
     - `peak-window-01 <peak-window-01.rst>`_
   * - top-ir-probe-02
     - top
     - 1ed42cd, layout of release-1.0
     - the probe: 1.36% on VDD_RT, 1.43% on VSS
     -
     -
     -
     -
     -
     -
     - `peak-window-01 <peak-window-01.rst>`_
   * - bank-route-03
     - bank
     - fb1eef7, M5 pairs every 1.8 um
     - routed, flow's own figures
     - +32.3
     - 0
     - +7.8
     -
     - 0
     -
     - `peak-window-01 <peak-window-01.rst>`_
   * - top-route-10
     - top
     - fb1eef7, on the views of bank-route-03
     - routed, flow's own figures
     - -0.9
     - 0.000
     - +10.4
     -
     - 0
     -
     - `peak-window-01 <peak-window-01.rst>`_
   * - bank-signoff-11
     - bank
     - fb1eef7, M5 pairs every 1.8 um
     - sign-off, PASS
     - +37.7
     - 0
     - +6.5
     -
     - 0
     - 5,035 final
     - `peak-window-01 <peak-window-01.rst>`_
   * - top-slack-01
     - top
     - fb1eef7, top laid out again on the new bank
     - sign-off's slack check alone, passed
     - +2.7
     - 0
     - +10.3
     -
     -
     -
     - `peak-window-01 <peak-window-01.rst>`_
   * - top-signoff-07
     - top
     - fb1eef7, same layout
     - sign-off, FAIL: 27 checks passed, ir failed on VDD (1.885%), the die area goal open
     - +2.7
     - 0
     - +10.3
     -
     - 0
     - 4,975 final
     - `peak-window-01 <peak-window-01.rst>`_
   * - top-ir-04
     - top
     - fb1eef7, layout of top-signoff-07
     - sign-off's drop check alone with the VDD row pending: OPEN on VDD
     -
     -
     -
     -
     -
     -
     - `peak-window-01 <peak-window-01.rst>`_
   * - top-ir-probe-03
     - top
     - fb1eef7, same layout
     - the probe: FAIL on VDD (1.885%, as sign-off); 1.37% on VDD_RT, 1.43% on VSS
     -
     -
     -
     -
     -
     -
     - `peak-window-01 <peak-window-01.rst>`_
   * - handoff-04
     - both
     - fb1eef7, layouts of bank-signoff-11 and top-route-10
     - ``make handoff handoff-check``: 24 views, HANDOFF LOAD TEST PASS
     -
     -
     -
     -
     -
     -
     - `peak-window-01 <peak-window-01.rst>`_
   * - top-grid-03
     - top
     - fb1eef7 with two VDD straps in eight on M8, scratch layout
     - sign-off's slack and ir checks alone: slack FAIL, ir PASS (1.06% on VDD)
     - -13.2
     - 0.013
     - +7.7
     -
     -
     -
     - `peak-window-01 <peak-window-01.rst>`_
   * - top-grid-04
     - both
     - fb1eef7 with two VDD straps in eight on M8 and the bank's fill and miss inputs at 720 ps, scratch layouts
     - sign-off's slack and ir checks alone on the top: both passed (0.92% on VDD)
     - +29.8
     - 0
     - +6.6
     -
     -
     -
     - `peak-window-01 <peak-window-01.rst>`_
   * - bank-signoff-12
     - bank
     - 5920ab5, layout with the fill and miss inputs at 720 ps
     - whole sign-off: SIGNOFF PASS
     - +30.7
     - 0
     - +9.4
     -
     - 0
     -
     - `top-signoff-09 <top-signoff-09.rst>`_
   * - top-signoff-08
     - top
     - 5920ab5, two VDD straps in eight on M8
     - whole sign-off: FAIL on clock slew (67.0 ps at TT against 60), VDD 0.92%
     -
     -
     -
     -
     -
     -
     - `top-signoff-09 <top-signoff-09.rst>`_
   * - bank-signoff-13
     - bank
     - 90fd406, same bank as bank-signoff-12
     - whole sign-off: SIGNOFF PASS, figures as bank-signoff-12
     - +30.7
     - 0
     - +9.4
     -
     - 0
     -
     - `top-signoff-09 <top-signoff-09.rst>`_
   * - top-signoff-09
     - top
     - 90fd406, long clock leaves cut under copies of their buffer
     - whole sign-off: OPEN on the die area alone
     - +40.8
     - 0
     - +8.0
     -
     - 0
     -
     - `top-signoff-09 <top-signoff-09.rst>`_
   * - bank-signoff-14
     - bank
     - 8210311, masks moved to keep the channels within 12 um
     - whole sign-off: SIGNOFF PASS
     - +5.2
     - 0
     - +8.3
     -
     - 0
     - 5,209
     - `top-signoff-10 <top-signoff-10.rst>`_
   * - top-signoff-10
     - top
     - 8210311, on the views of bank-signoff-14
     - whole sign-off: FAIL on setup (fill3_data[29] into bank 3); flat clock skew 128.9 ps
     - -4.1
     - 0.006
     - +10.3
     -
     - 0
     - 5,000
     - `top-signoff-10 <top-signoff-10.rst>`_
   * - top-ir-probe-04
     - top
     - 8210311, same layout
     - the probe: 1.563% on VDD_RT, 1.254% on VSS, 1.076% on VDD
     -
     -
     -
     -
     -
     -
     - `top-signoff-10 <top-signoff-10.rst>`_
   * - eco-01
     - top
     - 8210311 with the release 1.1 patches, ECO scripts of 2bac63b
     - ECO and sign-off's frozen, placement, routing, electrical, clocks, goals and slack checks: FAIL on the released setup miss and the die area; 425 cells added, 798 nets rerouted
     - -2.8
     - 0.003
     - +10.3
     -
     - 0
     -
     - `eco-01 <eco-01.rst>`_
   * - bank-signoff-15
     - bank
     - 8971ed1, group leaf buffers at leaf depth
     - whole sign-off: SIGNOFF PASS
     - +20.6
     - 0
     - +8.9
     -
     - 0
     - 5,155
     - `top-signoff-11 <top-signoff-11.rst>`_
   * - top-signoff-11
     - top
     - 8971ed1, clusters of 30, M8 to VDD_RT and VSS, east strip fed by its own bump
     - whole sign-off: FAIL on setup (fill2_beat into bank 2); flat clock insertion 602.9 ps
     - -9.7
     - 0.078
     - +10.2
     -
     - 0
     - 5,030
     - `top-signoff-11 <top-signoff-11.rst>`_
   * - top-ir-probe-05
     - top
     - 8971ed1, same layout
     - the probe: 1.186% on VDD_RT, 1.342% on VSS, 0.896% on VDD
     -
     -
     -
     -
     -
     -
     - `top-signoff-11 <top-signoff-11.rst>`_
   * - handoff-05
     - both
     - 8971ed1, layouts of bank-signoff-15 and top-signoff-11
     - ``make handoff handoff-check`` on the released top: HANDOFF LOAD TEST PASS
     -
     -
     -
     -
     -
     -
     - `top-signoff-11 <top-signoff-11.rst>`_
   * - top-clock-01
     - top
     - ddff89f, tree buffers BUFx8 to BUFx16f (trials A, B), bank SLVT tree (C)
     - trials to GDS with the flat clock check: B 547.4 ps and 92.2 ps of skew taken, A missed skew by 1.6 ps
     - +26.2
     - 
     - +6.8
     -
     -
     - 
     - `top-clock-01 <top-clock-01.rst>`_
   * - bank-signoff-16
     - bank
     - 5588d75, layout of bank-signoff-15
     - whole sign-off: SIGNOFF PASS
     - +20.6
     - 0
     - +8.9
     -
     - 0
     - 5,155
     - `top-signoff-12 <top-signoff-12.rst>`_
   * - top-signoff-12
     - top
     - 5588d75, APB crossing repaired, ERRCOUNT in the RTL, tree of top-clock-01
     - whole sign-off: SIGNOFF OPEN on the die-area goal alone
     - +31.8
     - 0
     - +10.3
     -
     - 0
     - 5,004
     - `top-signoff-12 <top-signoff-12.rst>`_
   * - top-ir-probe-06
     - top
     - fa6705e, the top before 5588d75
     - the probe: 1.186% on VDD_RT, 1.296% on VSS, 0.873% on VDD
     - 
     - 
     - 
     -
     - 
     - 
     - `top-signoff-12 <top-signoff-12.rst>`_
   * - bench-03
     - top
     - 5d6f03a with IN_FLIGHT 64
     - bench on RTL: 16 of 16
     - 
     - 
     - 
     -
     - 
     - 
     - `top-signoff-12 <top-signoff-12.rst>`_
   * - handoff-06
     - both
     - 5588d75, layouts of bank-signoff-16 and top-signoff-12
     - ``make handoff handoff-check``: HANDOFF LOAD TEST PASS
     - 
     - 
     - 
     -
     - 
     - 
     - `top-signoff-12 <top-signoff-12.rst>`_
   * - top-ir-probe-07
     - top
     - 5588d75, layout of top-signoff-12
     - the probe: 1.186% on VDD_RT, 1.286% on VSS, 0.816% on VDD
     -
     -
     -
     -
     -
     -
     - `top-signoff-12 <top-signoff-12.rst>`_
   * - bank-signoff-17
     - bank
     - 818dcfe, clean checkout, ``make signoff``, layout equal to bank-signoff-16
     - whole sign-off: SIGNOFF PASS
     - +20.6
     - 0
     - +8.9
     -
     - 0
     - 5,155
     - `top-signoff-13 <top-signoff-13.rst>`_
   * - top-signoff-13
     - top
     - 818dcfe, clean checkout, ``make signoff``, layout equal to top-signoff-12
     - whole sign-off: SIGNOFF OPEN on the die-area goal alone
     - +31.8
     - 0
     - +10.3
     -
     - 0
     - 5,004
     - `top-signoff-13 <top-signoff-13.rst>`_
   * - top-ir-probe-08
     - top
     - 818dcfe, layout of top-signoff-13
     - the probe: 1.186% on VDD_RT, 1.286% on VSS, 0.816% on VDD
     -
     -
     -
     -
     -
     -
     - `top-signoff-13 <top-signoff-13.rst>`_
   * - handoff-07
     - both
     - 818dcfe, layouts of bank-signoff-17 and top-signoff-13
     - ``make handoff handoff-check``: HANDOFF LOAD TEST PASS
     -
     -
     -
     -
     -
     -
     - `top-signoff-13 <top-signoff-13.rst>`_
   * - bench-04
     - both
     - 928af63, testbench with the APB transfer monitor; layouts of top-signoff-13
     - bench, coverage and mutants of both levels: PASS; bench at IN_FLIGHT 64: 16 of 16
     -
     -
     -
     -
     -
     -
     - `bench-04 <bench-04.rst>`_
