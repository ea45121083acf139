# The metal revision rehearsal: the revised scratch copy against the released routed layout.
# Only the frozen table is run on it (make revision-rehearsal); the copy is never released.
include = "signoff/cpr.limits.toml"
design = "design.json"
name = "cpr-revision"

[files]
synth = "build/flow/results/ihp-sg13g2/cpr/base/1_2_yosys.v"
def = "build/revision/results/ihp-sg13g2/cpr/base/revision.def"
gds = "build/flow/results/ihp-sg13g2/cpr/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# A revision moves wires on the lower metals alone: the cells, their places, the clock tree, the
# pins and the outline stay, and so do Metal5 and the layers above it.
[frozen]
start = "build/flow/results/ihp-sg13g2/cpr/base/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1"]
reason = "ID bits 0 and 1 moved to the other cell of their pairs, on Metal1 to Metal4"
