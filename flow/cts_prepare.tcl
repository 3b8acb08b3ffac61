# clock wires are routed on M5 and above, whose resistance is well below the
# platform's clock estimate, so the tree is sized for M5
set_wire_rc -clock -layer M5
