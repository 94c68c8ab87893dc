# 1.0 GHz grade: the specification's limits, as every release has been signed off.
include = ["signoff/flip_decoder.limits.toml", "signoff/flip_decoder_common.toml"]

# MODES
# The one layout is built at the 0.9 ns grade and timed here at 1.0 ns.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "1000" }

# The workload's power at TT with 3 mW a memory, as the sign-off measures it, is held at 67.0 mW
# (specification, Power), against release 2.1's 70.7 mW.
[[goal]]
figure = "power_mw"
max = 67.0
