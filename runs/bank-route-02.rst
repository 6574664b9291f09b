bank-route-02: channel logic in its channels, and a feed across the data row
===========================================================================

After three small RTL changes (the mask array read of commit bd29f51, the scan links, and the isolation
copies, none of which touches the data row), the bank's global route failed in the flow
(GRT-0116) with 58,337 tracks of overflow and M6 at 99%. The placement wirelength had hardly moved
(383,932 um against 388,681 um), so the layout was sensitive to where the placer put a few groups of
cells. A count of the nets that cross the middle of way 1 gave 1,293 straight through, against about
560 that the data row needs (256 read bits of the second pair, 256 fill bits, and control):

- synthesis mixed the BIST compare bits of the four data macros into one tree, which the placer put
  east of way 1, so way 0's and way 1's read data crossed the row to it (392 nets);
- half of the first read pair's multiplexers were placed beside the second channel;
- the select logic of the beat register, merged into the register's input, was placed east of way 1,
  so the first pair's data crossed east and the register's input came back west.

The BIST comparator of each macro and the data half of the beat register are now modules of their own
(``nfc_bist_compare``, ``nfc_beat_data``), which synthesis keeps whole together with the read pairs
and the data macro wrappers. The flow places each channel's logic in a region over its pin channel:
the read pair, the two macros' BIST multiplexers and comparators, and in the first channel the beat
data register.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells at synthesis
     - Early overflow (tracks)
     - M6 use
     - Placed WNS (ps)
     - Flow's global route
   * - after the RTL changes
     - 30,714
     - 58,375
     - 99.0%
     - +72.4
     - failed
   * - read pairs in regions
     - 30,714
     - 27,958
     - 89.7%
     -
     -
   * - pairs and beat register in one region
     - 30,714
     - 60,852
     - 99.6%
     - +35.8
     -
   * - BIST comparators kept whole
     - 31,135
     - 45,683
     - 97.0%
     - +36.0
     -
   * - all channel logic in its channel
     - 31,849
     - 5,587
     - 85.0%
     - +32.2
     - failed (4,741)
   * - beat data register kept whole
     - 30,965
     - 2,649
     - 77.0%
     - +32.2
     - passed, 0 router violations

The regions were first given only the read pairs and the beat register. Because the placer keeps other
cells out of a region, the macros' BIST multiplexers, which must sit at the pins, were pushed beside the
other channel, which made matters worse. Each channel now holds all the logic that belongs at its pins.

The static drop of bank-signoff-01 (2.24% against the bank's 0.8%) lay at the middle of the data
macros, fed only from the M6 straps in the strips. One M6 pair now crosses the middle of the data row,
which halves the way on M5 and costs about 10 of its 731 M6 tracks. Its effect is measured by the
next sign-off run.
