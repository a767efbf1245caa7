ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/search
RTL := $(ROOT)/rtl
MODEL := $(ROOT)/model
VERILATOR_FLAGS = --cc --exe --build -j 8 -O2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC
SEARCH_RTL = $(RTL)/imd_pkg.sv $(RTL)/imd_srch_pkg.sv $(RTL)/imd_srch_params.sv $(RTL)/imd_srch_pred.sv \
             $(RTL)/imd_pred_lane.sv $(RTL)/imd_pred_array.sv $(RTL)/imd_satd_search.sv $(RTL)/imd_ref_builder.sv
LANE_COUNTS = 6 8 12
CUS = 24

.PHONY: all pred_row srch_pred search clean

all: pred_row srch_pred search

$(BUILD)/model/imd_pred.o: $(MODEL)/imd_pred.c $(MODEL)/imd_model.h
	@mkdir -p $(@D)
	gcc -O2 -std=c99 -c $< -o $@

$(BUILD)/pred_row/pred_row_tb: pred_row_tb.cpp pred_row_top.sv $(RTL)/imd_pred_row.sv $(RTL)/imd_pred_params.sv $(BUILD)/model/imd_pred.o
	verilator $(VERILATOR_FLAGS) --top-module pred_row_top -Mdir $(@D) -CFLAGS "-O2 -I$(MODEL)" \
	  -LDFLAGS "$(BUILD)/model/imd_pred.o" $(RTL)/imd_pred_row.sv $(RTL)/imd_pred_params.sv \
	  pred_row_top.sv $(abspath pred_row_tb.cpp) -o pred_row_tb > $(@D).log 2>&1

$(BUILD)/srch_pred/srch_pred_tb: srch_pred_tb.cpp srch_pred_top.sv $(RTL)/imd_srch_pred.sv $(RTL)/imd_srch_params.sv $(BUILD)/model/imd_pred.o
	verilator $(VERILATOR_FLAGS) --top-module srch_pred_top -Mdir $(@D) -CFLAGS "-O2 -I$(MODEL)" \
	  -LDFLAGS "$(BUILD)/model/imd_pred.o" $(RTL)/imd_srch_params.sv $(RTL)/imd_srch_pred.sv \
	  srch_pred_top.sv $(abspath srch_pred_tb.cpp) -o srch_pred_tb > $(@D).log 2>&1

$(BUILD)/search_%/search_tb: search_tb.cpp search_top.sv $(SEARCH_RTL) $(BUILD)/model/imd_pred.o
	verilator $(VERILATOR_FLAGS) -GLANES=$* --top-module search_top -Mdir $(@D) -CFLAGS "-O2 -I$(MODEL)" \
	  -LDFLAGS "$(BUILD)/model/imd_pred.o" $(SEARCH_RTL) search_top.sv $(abspath search_tb.cpp) \
	  -o search_tb > $(@D).log 2>&1

pred_row: $(BUILD)/pred_row/pred_row_tb
	$< 100000

srch_pred: $(BUILD)/srch_pred/srch_pred_tb
	$< 2000

# each lane count runs once at full port speed (cycle budget) and once with stalls and late line words
search: $(foreach lanes,$(LANE_COUNTS),$(BUILD)/search_$(lanes)/search_tb)
	for lanes in $(LANE_COUNTS); do \
	  $(BUILD)/search_$$lanes/search_tb $$lanes $(CUS) 1 || exit 1; \
	  $(BUILD)/search_$$lanes/search_tb $$lanes $(CUS) 7 75 || exit 1; \
	done

clean:
	rm -rf $(BUILD)/pred_row $(BUILD)/srch_pred $(BUILD)/search_*
