include = "signoff/grison_imd.limits.toml"
design = "design.json"
# about 500,000 cells: every tool gets four times its usual time
patience = 4
# clk_cfg is clk_core divided by two in the SoC's clock controller, rising edges aligned
# (specification, Clocks): the SDC times paths between them as synchronous 1.0 ns paths
related_clocks = [["clk_cfg", "clk_core"]]

# a trial's databases are judged with -D results=FOLDER
[vars]
results = "build/flow/results/asap7/grison_imd/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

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

# the wake registers take cu_valid, above_valid and rst_core_n and drive the root gate's enable,
# which is clocked at the clk_core port: the flow clocks them 350 ps ahead of the mean arrival
# (flow, Clock tree), so that the pins keep 200 ps and the enable keeps the rest of the cycle
[[timing.offset]]
name = ["u_wake/*"]
reason = "the root gate's enable comes from these registers and the gate is clocked at the port, about 800 ps before the mean arrival, so they run on an early branch of their own between the two budgets"

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[extra_bench]]
top = "grison_imd_directed_tb"
files = ["tb/grison_imd_directed_tb.sv"]
plusargs = ["+test=column", "+test=reset_pulse"]

[[extra_bench]]
top = "grison_imd_wake_tb"
files = ["tests/wake/grison_imd_wake_tb.sv"]
plusargs = ["+test=sleep"]

# the outline frozen with the RTL (commit cf4a292): die 420.768 x 282.960 um
[[goal]]
figure = "die_area_um2"
max = 119061

# outputs and inputs that the interface fixes or leaves unread (interface, Entropy-coder
# output and Configuration registers)
[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the only responses are OKAY (2'b00) and SLVERR (2'b10), so bit 0 of both is always 0"

[[allow]]
what = "constant_output"
names = ["ec_side[7]"]
reason = "bit 7 of the entropy-coder sideband is defined as always 0"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "registers are 32-bit and the decode uses address bits 11 to 2 only"
