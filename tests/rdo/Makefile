BUILD ?= ../../build/rdo
RTL = ../../rtl
MODEL = ../../model
COUNT ?= 24
SEED ?= 1
STALL ?= 30
STALL_COUNT ?= 100
JOBS ?= 2

SOURCES = rdo_top.sv $(RTL)/imd_pred_rdo.sv $(RTL)/imd_fwd_xq.sv $(RTL)/imd_inv_rec.sv \
          $(wildcard $(RTL)/imd_rdo_*.sv) $(RTL)/imd_pred_row.sv $(RTL)/imd_pred_params.sv
MODEL_SOURCES = $(MODEL)/imd_pred.c $(MODEL)/imd_xform.c $(MODEL)/imd_rdo.c
STALL_SEEDS = 2 3 4

.PHONY: run clean

# a clean run, then three longer runs with read-grant stalls, each with its
# own vectors and stall pattern
run: $(BUILD)/obj/Vrdo_top $(BUILD)/vectors.txt $(foreach s,$(STALL_SEEDS),$(BUILD)/stall_$(s).txt)
	$(BUILD)/obj/Vrdo_top $(BUILD)/vectors.txt 0
	$(foreach s,$(STALL_SEEDS),$(BUILD)/obj/Vrdo_top $(BUILD)/stall_$(s).txt $(STALL) $(s) &&) true

$(BUILD)/rdo_vectors: rdo_vectors.c $(MODEL_SOURCES) $(MODEL)/imd_model.h
	@mkdir -p $(BUILD)
	gcc -O2 -std=c99 -Wall -Wextra -I$(MODEL) -o $@ rdo_vectors.c $(MODEL_SOURCES) -lm

$(BUILD)/vectors.txt: $(BUILD)/rdo_vectors
	$(BUILD)/rdo_vectors $(COUNT) $(SEED) > $@

$(BUILD)/stall_%.txt: $(BUILD)/rdo_vectors
	$(BUILD)/rdo_vectors $(STALL_COUNT) $* > $@

$(BUILD)/obj/Vrdo_top: $(SOURCES) rdo_tb.cpp
	@mkdir -p $(BUILD)/obj
	verilator --cc --exe --build -j $(JOBS) -O2 -CFLAGS -O2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
	  --top-module rdo_top -Mdir $(BUILD)/obj $(SOURCES) rdo_tb.cpp -o Vrdo_top

clean:
	rm -rf $(BUILD)/obj $(BUILD)/rdo_vectors $(BUILD)/vectors.txt $(BUILD)/stall_*.txt
