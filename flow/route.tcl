# FILLERS BEFORE ROUTING
# Fillers and decaps go in before detailed routing, so that the router sees
# their metal. Placed after it, decaps can break spacing to finished wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
