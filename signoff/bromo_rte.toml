# Bromo-RTE sign-off configuration

include = "signoff/bromo_rte.limits.toml"
design = "design.json"

[files]
synth = "build/bromo_rte/synth/bromo_rte.v"
def = "build/bromo_rte/final/bromo_rte.def"
gds = "build/bromo_rte/final/bromo_rte.gds"

# Functional mode first, then scan shift
[[mode]]
name = "func"
sdc = ["constraints/bromo_rte.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bromo_rte_shift.sdc"]

# The kit's model ORs a write into the old word and gives X with the enable low
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# Scan flops and chains are added in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
