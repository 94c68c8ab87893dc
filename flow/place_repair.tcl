# SETUP REPAIR ON PLACEMENT WIRES
# Setup is repaired once here, as the flow's optional post-placement step
# would, so that the clock tree is built on a placement that meets the clock.
estimate_parasitics -placement
repair_timing_helper -setup
