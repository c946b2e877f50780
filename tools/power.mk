POWER_DIR ?= $(abspath $(BUILD_DIR))/power
POWER_THREADS := 3
POWER_TIMEOUT := 1800

# gate-level run of the bench from X: netlist $(1), plusargs $(2); the cell models come from checks.mk
# the bench holds scan_en and test_mode at 0, and activity_dump writes nothing unless +activity_file is given
power_sim_cmd = timeout $(POWER_TIMEOUT) $(SIM_TOOL) sim --threads $(POWER_THREADS) --timescale 1ns/1ps -nospecify \
  -v $(CELL_MODELS) $(1) $(BENCH_FILES) tests/power/activity_dump.sv --top gsu_tb --top activity_dump $(2)

# standard-cell power by window: database $(1), activity folder $(2), idle and partial limits $(3) and $(4) in percent
power_ratio_cmd = POWER_DB=$(1) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(2) POWER_WORK=$(POWER_DIR)/work \
  IDLE_LIMIT_PCT=$(3) PARTIAL_LIMIT_PCT=$(4) \
  timeout $(POWER_TIMEOUT) $(PNR_TOOL) -no_init -no_splash -threads $(POWER_THREADS) -exit scripts/check_power_ratio.tcl

# hold cells by origin and power by group at the slow corner: database $(1), parasitics $(2), activity folder $(3), report $(4)
census_cmd = CENSUS_DB=$(1) CENSUS_SPEF=$(2) CENSUS_ACTIVITY=$(3) CENSUS_REPORT=$(4) \
  timeout $(POWER_TIMEOUT) $(PNR_TOOL) -no_init -no_splash -threads $(POWER_THREADS) -exit scripts/census.tcl

# low-threshold cells by stage: results folder $(1), work folder $(2), report $(3), repair margin $(4), mode $(5),
# stage $(6); the ends mode times the tree stage's start, the stage mode lists one database's cells
origin_cmd = ORIGIN_RESULTS=$(1) ORIGIN_WORK=$(2) ORIGIN_REPORT=$(3) ORIGIN_MARGIN=$(4) ORIGIN_MODE=$(5) ORIGIN_STAGE=$(6) \
  timeout $(POWER_TIMEOUT) $(PNR_TOOL) -no_init -no_splash -threads 2 -exit scripts/vt_origin.tcl
