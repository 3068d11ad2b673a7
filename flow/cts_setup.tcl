# The platform estimates clock wires at 51 ohm/um, near M2's value. The tree
# is routed on M4 and above, so it is estimated on M5.
set_wire_rc -clock -layer M5
