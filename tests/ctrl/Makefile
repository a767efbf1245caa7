ROOT := ../..
BUILD := $(ROOT)/build/ctrl
RTL := $(addprefix $(ROOT)/rtl/,imd_pkg.sv imd_clock_gate.sv imd_reset_reg.sv imd_wake.sv imd_work_reg.sv imd_sram_128x64.sv \
  imd_sram_256x128.sv imd_cfg_regs.sv imd_cu_in.sv imd_above_in.sv imd_rec_out.sv imd_ec_out.sv \
  imd_decision.sv grison_imd.sv)
STANDINS := imd_ref_builder.sv imd_pred_array.sv imd_satd_search.sv imd_pred_rdo.sv imd_fwd_xq.sv imd_inv_rec.sv
MACROS := $(ROOT)/tb/macros/fakeram7_128x64.sv $(ROOT)/tb/macros/fakeram_256x128.sv
FLOW_HOME ?= /opt/orfs/flow
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: run clean

run: $(BUILD)/Vctrl_tb
	$(BUILD)/Vctrl_tb | tee $(BUILD)/ctrl.log
	grep -q '^CTRL PASS' $(BUILD)/ctrl.log

$(BUILD)/Vctrl_tb: ctrl_tb.sv ctrl_fold.svh $(STANDINS) $(RTL) $(MACROS) $(CELLS)
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I. \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
	  --Mdir $(BUILD)/obj --top-module ctrl_tb -o ../Vctrl_tb \
	  $(RTL) $(MACROS) $(CELLS) $(STANDINS) ctrl_tb.sv

clean:
	rm -rf $(BUILD)
