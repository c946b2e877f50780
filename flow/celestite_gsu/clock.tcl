# clock wires estimated on m5, whose resistance is far below the platform's clock figure
set_wire_rc -clock -layer M5
