# clock wires on M5, whose resistance is a third of the platform's clock estimate
set_wire_rc -clock -layer M5
