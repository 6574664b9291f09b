top-signoff-13: make signoff from a clean checkout
==================================================

Commit 818dcfe was cloned into an empty folder with an empty build folder, and ``make -k -j2
signoff`` ran as one command with an empty ``HOME``. It built both levels from the RTL to GDS,
ran the sign-off command on the bank (bank-signoff-17) and then on the top (top-signoff-13), and
then the project's own checks with the drop probe (top-ir-probe-08). ``make handoff
handoff-check`` followed in the same checkout (handoff-07). The whole sign-off command took 1 h 53
min on 15 cores, with the flows at 8 threads and each sign-off run at ``-j 6``.

The RTL, constraints and layout scripts are those of commit 5588d75. The final DEF, netlist and
SPEF of both levels are identical to those of top-signoff-12 apart from their date lines, so every
figure of that record stands, and this run shows that the committed files rebuild them.

Sign-off
--------

::

    SIGNOFF PASS nfc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  slack        63 of 63 items passed, 368 s
      setup/func/SS: 0.031835 ns (at least 0), fill1_beat to u_bank1/fill_beat
      hold/func/FF: 0.0103 ns (at least 0), u_xbar.ret_mask[50]$_SDFF_PP0_/QN to u_xbar.ret_mask[57]$_SDFF_PP0_/SI
    PASS  ir           drop/VDD 0.81571 %, drop/VDD_RT 0.1919 %, drop/VSS 0.90905 % (at most 1.7)
    PASS  coverage     lines 99.695 %, branches 99.654 %; not rtl/top/nfc_apb.sv:194 (else), rtl/top/nfc_req_steer.sv:202 (if)
    PASS  mutants      all 28 of 30 caught, control 16 of 20 caught
    SIGNOFF OPEN nfc_top (not signed off): 29 passed; open: goals

The only open item is the die-area goal (86,625 um² against at most 78,000), which stays in the
pending list after three floorplan attempts.

Own checks
----------

::

    CLOCK TREE PASS   SS insertion 552.8 ps, skew 76.6 ps (with the derates)
    FAIL top: starting utilization 25.5%, target 50% +-3
    SLVT PASS         design (4 banks) 15.0%
    FLAT TIMING PASS  func SS setup +40.1 ps, func FF hold +9.5 ps
    bank scan shift: PASS, top scan shift: PASS, controls after reset: PASS
    banks off in the workload run: PASS, banks off in the sleep run: PASS, memory BIST: PASS
    cmp build/flow/top/bump_map.csv doc/bump_map.csv (equal)
    drop/VDD_RT: 1.1856 %, drop/VSS: 1.286 %, drop/VDD: 0.81571 % (probe, at most 1.7)
    HANDOFF LOAD TEST PASS (manifest commit 818dcfe)

``make signoff`` ended with exit status 2 because ``make check-utilization`` fails on the top's
starting utilization, a pending item. Every other step passed.

Mutants that survive
--------------------

The top's six survivors are the round-robin pick's priority mask, the miss and fill unit's empty
term of a bank's idle, the first stage of the APB side's reset synchronizer, the victim pointer,
the APB side's wait for an idle crossing (``nfc_apb.sv`` line 194, the branch that coverage also
shows unreached), and a crossbar port grant held at 1. The bank's seven are those of release-1.0.
All but the wait for an idle crossing are cases that the bench weaknesses of the pending list
name. No bench run starts a core-domain access while the crossing's acknowledge of the one before
is still high, so the wait is neither reached nor checked.

Not run: ``SIGNOFF_ARGS=--record`` (the record check of both levels passed on the committed
``runs/signoff.csv``).
