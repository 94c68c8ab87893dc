# SETUP REPAIR BEFORE THE TREE
estimate_parasitics -placement
repair_timing_helper -setup
