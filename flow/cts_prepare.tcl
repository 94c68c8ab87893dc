# CLOCK WIRE ESTIMATE
# The tree is routed from M4 up and its long nets lie on M5 and above, so it
# is estimated with M5's resistance instead of the platform's clock average,
# which is nearly three times higher and makes the tree deeper than it needs.
set_wire_rc -clock -layer M5
