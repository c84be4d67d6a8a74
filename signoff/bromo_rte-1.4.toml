# Bromo-RTE release 1.4 sign-off configuration: the 1.5625 GHz speed grade (640 ps)

include = "signoff/bromo_rte.limits.toml"
name = "bromo_rte-1.4"
design = "design.json"

# The layout's build folder; -D layout=FOLDER judges another layout by these files
[vars]
layout = "build/bromo_rte"

[files]
synth = "$layout/synth/bromo_rte.v"
def = "$layout/final/bromo_rte.def"
gds = "$layout/final/bromo_rte.gds"

# Release 1.4 is a new layout from synthesis at 640 ps, a drop-in replacement for release 1.2
[frozen]
start = "build/release-1.2/build/bromo_rte/final/bromo_rte.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.4 must fit where release 1.2 stands at the top: same outline, pins and pin order; logic and placement are left out because release 1.4 is synthesized and laid out again at 640 ps, and the proof of equivalence with the RTL stands for its logic"

# The speed grade's clock and the hold margin, at every corner and in both modes
[[goal]]
figure = "period_ns"
max = 0.640

[[goal]]
figure = "hold_slack_ns"
min = 0.010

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
reason = "scan flops are swapped in after the floorplan, stitched after global placement and ordered again by the clock tree once it is built"

# Reserved and ignored input fields
[[allow]]
what = "unread_input"
names = [
  "app_data[77]",
  "ack_data[302]", "ack_data[303]", "app_data[138]", "app_data[139]", "app_data[140]", "app_data[141]",
  "app_data[142]", "app_data[143]", "drsp_data[264]", "drsp_data[265]", "drsp_data[266]", "drsp_data[267]",
  "drsp_data[268]", "drsp_data[269]", "drsp_data[270]", "drsp_data[271]", "drsp_data[272]", "drsp_data[273]",
  "drsp_data[274]", "drsp_data[275]", "drsp_data[276]", "drsp_data[277]", "drsp_data[278]", "drsp_data[279]",
  "drsp_data[280]", "drsp_data[281]", "drsp_data[282]", "drsp_data[283]", "drsp_data[284]", "drsp_data[285]",
  "drsp_data[286]", "drsp_data[287]", "drsp_data[288]", "drsp_data[289]",
]
reason = "the reserved bits of the ACK, append and DMA words and the valid bit of an appended record are ignored, as the interface specification says; the builder counts beats and bytes from its own fetch request, so it reads only the tag and data of a DMA beat"

[power]
workload = "test=workload"
