# Power and static IR drop of the same layout and workload at the slow corner; the block's
# power settings are those of signoff/cpr.toml
include = "signoff/cpr.toml"
name = "cpr-power-slow"

[power]
corner = "slow_1p08V_125C"
