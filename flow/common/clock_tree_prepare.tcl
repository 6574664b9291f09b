# clock wires go on M5, whose resistance is well under the platform's estimate
set_wire_rc -clock -layer M5
