top-signoff-10: whole sign-off of both levels on commit 8210311
=================================================================

CI failed the bank's floorplan check on commit dc07cde: the derived stripe of 271.296 um left 12.06 um
between the tag column and the first waiter-mask macro, over the channel limit of 12 um. Commit
8210311 puts the length that neither the mask channels nor the tag gap can take between the masks and
the data row, and the check then gives 12.00 um. Both levels were built again from that commit and
signed off with ``signoff run signoff/nfc_bank.toml -j 6 --record --out build/signoff/nfc_bank``
(bank-signoff-14) and ``signoff run signoff/nfc_top.toml -j 8 --out build/signoff/nfc_top``
(top-signoff-10). The drop probe ``make probe-ir-pieces`` ran on the same layout (top-ir-probe-04).

Verdicts
--------

::

    SIGNOFF PASS nfc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL nfc_top (not signed off): 27 passed; failed: slack, record; open: goals

::

    fail setup/func/SS: -0.004071 ns (at least 0), fill3_data[29] to u_bank3/fill_data[29];
         2 of 11823 endpoints miss, by 0.005569 ns in all

The moved masks changed the bank's placement and clock tree, and with them its views. The bank's own
worst setup slack at SS fell from +30.7 to +5.2 ps (``lane0_addr[11]`` into the in-flight queue),
and the top's fill path into bank 3 missed by 4.1 ps, where top-signoff-09 had +40.8 ps. ``record``
fails because the top's setup slack moved by more than its recorded tolerance.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-09 (90fd406)
     - top-signoff-10 (8210311)
   * - bank setup, func SS / TT / FF (ps)
     - +30.7 / +107.5 / +130.0
     - +5.2 / +90.4 / +135.7
   * - bank hold, func SS / TT / FF (ps)
     - +21.2 / +15.0 / +9.4
     - +21.2 / +14.6 / +8.3
   * - top setup, func SS / TT / FF (ps)
     - +40.8 / +174.3 / +238.5
     - -4.1 / +152.8 / +232.8
   * - top hold, func SS / TT / FF (ps)
     - +23.1 / +15.1 / +8.0
     - +27.2 / +15.4 / +10.3
   * - bank drop, VDD_RT / VSS
     - 0.518% worst
     - 0.486% / 0.486%
   * - top drop (sign-off), VDD / VDD_RT / VSS
     - 0.944% / 0.259% / 0.941%
     - 1.076% / 0.259% / 0.907%
   * - top drop (probe), VDD_RT / VSS
     - not read
     - 1.563% / 1.254% (top-ir-probe-04)
   * - power, bank / whole block (mW)
     - 75.36 / 326.6
     - 75.52 / 327.7
   * - clock slew at TT, top (ps)
     - 50.0
     - 28.6
   * - flat clock skew, SS / TT / FF (ps)
     - 97.7 / 61.2 / 46.5
     - 128.9 / 100.9 / 84.8

The project's own checks on this layout (``make -k netsim check-flat-timing check-clock-tree
check-utilization check-slvt signoff-sources-check``) passed scan shift, reset, banks off, memory
BIST, flat timing and the SLVT share, and failed the flat clock skew (table above) and the top's
starting utilization (25.5%, pending). Inside each bank the 256 beat-data registers of the pin
channel were clocked about 45 ps after the rest at SS: the flow gives the registers of a placement
group a leaf buffer of their own, and that buffer was fed from the original leaf, one level deeper
than every other register.

Under the probe the top drops 1.563% on VDD_RT at the north edge of bank 3, in the middle of the
die (133.5, 238.8) um, which leaves 0.137% under the top's 1.7%, less than the 0.15% of margin
aimed at. Two VDD straps in eight on M8 since commit 5920ab5 left VDD_RT and VSS three straps in
eight over the banks, where they had three in seven.

What followed
-------------

The group's leaf buffer is fed from the leaf buffer's own input, and the top's tree and grid are
being reworked for the skew and the VDD_RT margin; the fill path's 4.1 ps is left to those layouts.
