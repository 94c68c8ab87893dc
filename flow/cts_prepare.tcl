# CLOCK WIRE ESTIMATE
# The tree is estimated with M5's resistance, where its long nets lie. The
# platform's clock average is nearly three times higher and makes the tree
# deeper than it needs.
set_wire_rc -clock -layer M5
