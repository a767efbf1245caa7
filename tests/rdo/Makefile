BUILD ?= ../../build/rdo
RTL = ../../rtl
MODEL = ../../model
COUNT ?= 24
SEED ?= 1
STALL ?= 0

SOURCES = rdo_top.sv $(RTL)/imd_pred_rdo.sv $(RTL)/imd_fwd_xq.sv $(RTL)/imd_inv_rec.sv \
          $(wildcard $(RTL)/imd_rdo_*.sv) $(RTL)/imd_pred_row.sv $(RTL)/imd_pred_params.sv
MODEL_SOURCES = $(MODEL)/imd_pred.c $(MODEL)/imd_xform.c $(MODEL)/imd_rdo.c

.PHONY: run clean

run: $(BUILD)/obj/Vrdo_top $(BUILD)/vectors.txt
	$(BUILD)/obj/Vrdo_top $(BUILD)/vectors.txt $(STALL)

$(BUILD)/rdo_vectors: rdo_vectors.c $(MODEL_SOURCES) $(MODEL)/imd_model.h
	@mkdir -p $(BUILD)
	gcc -O2 -std=c99 -Wall -Wextra -I$(MODEL) -o $@ rdo_vectors.c $(MODEL_SOURCES) -lm

$(BUILD)/vectors.txt: $(BUILD)/rdo_vectors
	$(BUILD)/rdo_vectors $(COUNT) $(SEED) > $@

$(BUILD)/obj/Vrdo_top: $(SOURCES) rdo_tb.cpp
	verilator --cc --exe --build -j 8 -O2 -CFLAGS -O2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
	  --top-module rdo_top -Mdir $(BUILD)/obj $(SOURCES) rdo_tb.cpp -o Vrdo_top

clean:
	rm -rf $(BUILD)/obj $(BUILD)/rdo_vectors $(BUILD)/vectors.txt
