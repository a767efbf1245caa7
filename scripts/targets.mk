# own checks of the targets that signoff does not measure

.PHONY: check-targets power-ratio

# the newest database of the flow: final, else the later of clock tree and placement
check-targets:
	@if [ -f $(RESULTS)/6_final.odb ]; then \
	  database=$(RESULTS)/6_final.odb; \
	else \
	  database=$$(ls -t $(RESULTS)/4_cts.odb $(RESULTS)/3_place.odb 2> /dev/null | head -1); \
	fi; \
	if [ -z "$$database" ]; then \
	  echo "check-targets: no 6_final.odb, 4_cts.odb or 3_place.odb in $(RESULTS)"; \
	  exit 1; \
	fi; \
	echo "check-targets: $$database"; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_targets.tcl RUN_LOG_NAME_STEM=check_targets \
	  CHECK_ODB=$$database CHECK_UTIL_MIN=51 CHECK_UTIL_MAX=57

power-ratio:
	RESULTS=$(RESULTS) tests/power/run_power.sh $(POWER_ODB)
