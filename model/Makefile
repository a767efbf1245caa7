BUILD ?= ../build/model
CASES ?= ../tests/cases
CC = gcc
CFLAGS = -O2 -std=c99 -Wall -Wextra -Werror
LDLIBS = -lm

MODEL_SOURCES = imd_pred.c imd_xform.c imd_rdo.c
MODEL_OBJECTS = $(MODEL_SOURCES:%.c=$(BUILD)/%.o)

.PHONY: all vectors check clean

all: $(BUILD)/imd_vectors $(BUILD)/imd_check

$(BUILD)/%.o: %.c imd_model.h
	@mkdir -p $(BUILD)
	$(CC) $(CFLAGS) -c $< -o $@

$(BUILD)/imd_vectors: $(BUILD)/imd_vectors.o $(MODEL_OBJECTS)
	$(CC) $(CFLAGS) $^ -o $@ $(LDLIBS)

$(BUILD)/imd_check: $(BUILD)/imd_check.o $(MODEL_OBJECTS)
	$(CC) $(CFLAGS) $^ -o $@ $(LDLIBS)

vectors: $(BUILD)/imd_vectors
	$(BUILD)/imd_vectors $(CASES)

# known answers, then the committed vectors against a fresh run
check: $(BUILD)/imd_check $(BUILD)/imd_vectors
	$(BUILD)/imd_check
	rm -rf $(BUILD)/cases
	mkdir -p $(BUILD)/cases
	$(BUILD)/imd_vectors $(BUILD)/cases
	for file in $(BUILD)/cases/*.hex; do cmp $$file $(CASES)/$${file##*/} || exit 1; done
	@echo "vectors match the model"

clean:
	rm -rf $(BUILD)
