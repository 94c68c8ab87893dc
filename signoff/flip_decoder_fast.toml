# 0.9 ns grade (1.11 GHz): the specification's limits with core_clk and the crossing bound at 0.9 ns
# (Flip decoder specification, Speed grades).
include = ["signoff/flip_decoder_fast.limits.toml", "signoff/flip_decoder_common.toml"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "900" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "900" }

# The workload's power at TT at 0.9 ns with 3 mW a memory, as the sign-off measures it, is held at
# 70.0 mW (specification, Speed grades), about 2% under release 3.0's energy a bit scaled to 71.1 Gb/s.
[[goal]]
figure = "power_mw"
max = 70.0

# The workload runs core_clk at the grade's period, so that its power is that of 0.9 ns.
[power]
workload = "test=workload +period_ns=0.9"
