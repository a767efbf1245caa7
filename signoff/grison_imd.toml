include = "signoff/grison_imd.limits.toml"
design = "design.json"
# about 500,000 cells: every tool gets four times its usual time
patience = 4

[files]
synth = "build/flow/results/asap7/grison_imd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/grison_imd/base/6_final.odb"
gds = "build/flow/results/asap7/grison_imd/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/grison_imd.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/grison_imd.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[extra_bench]]
top = "grison_imd_directed_tb"
files = ["tb/grison_imd_directed_tb.sv"]
plusargs = ["+test=column", "+test=reset_pulse"]

# the outline frozen with the RTL (commit cf4a292): die 420.768 x 282.960 um
[[goal]]
figure = "die_area_um2"
max = 119061
