# FILLERS BEFORE ROUTING
# Fillers and decaps are placed first, so that the router sees their metal.
# Decaps placed after routing can break spacing to finished wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
