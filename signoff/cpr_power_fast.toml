# Power and static IR drop of the same layout and workload at the fast corner; the block's
# power settings are those of signoff/cpr.toml
include = "signoff/cpr.toml"
name = "cpr-power-fast"

[power]
corner = "fast_1p32V_m40C"
