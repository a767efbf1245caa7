`verilator_config

// window boundaries are read from the harness's beat counters
public_flat_rd -module "imd_tb_harness" -var "rec_idx"
public_flat_rd -module "imd_tb_harness" -var "ec_idx"
public_flat_rd -module "imd_tb_harness" -var "num_cu"

// activity is recorded at the ports, flops, clock gates and SRAMs only, and the timer propagates it through the logic
tracing_off -file "*asap7sc7p5t_*"
tracing_off -file "*tb/imd_tb_harness.sv"
tracing_off -file "*tb/macros/*"
