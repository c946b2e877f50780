DESIGN := celestite_gsu
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS := 6
ROUTE_THREADS := 8

BUILD_DIR ?= build
RESULTS_DIR := $(abspath $(BUILD_DIR))/$(DESIGN)
REPORTS_DIR := $(RESULTS_DIR)/reports
LOGS_DIR := $(RESULTS_DIR)/logs
STAMPS_DIR := $(RESULTS_DIR)/stamps

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE := constraints/$(DESIGN).sdc
SHIFT_SDC_FILE := constraints/$(DESIGN)_shift.sdc
SDC_INCLUDE_DIR := /opt/signoff
MACROS := fakeregfile_128x64 fakeregfile_64x64
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_FILES := $(foreach vt,R L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

FLOW_DIR := flow
BLOCK_DIR := flow/$(DESIGN)
TOOLS_DIR := tools

include $(TOOLS_DIR)/tools.mk

export DESIGN PLATFORM_DIR THREADS RESULTS_DIR REPORTS_DIR LOGS_DIR RTL_FILES SDC_FILE SHIFT_SDC_FILE SDC_INCLUDE_DIR MACROS
export FLOW_DIR BLOCK_DIR SYNTH_VT SYNTH_EFFORT DONT_USE_CELLS

FLOW_COMMON := $(FLOW_DIR)/setup.tcl $(wildcard $(BLOCK_DIR)/*.tcl) $(SDC_FILE) $(TOOLS_DIR)/tools.mk

.PHONY: all synth floorplan place image cts grt route finish gds final equivalence check-floorplan early model clean FORCE
all: place image

synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_3_scan.odb
place: $(RESULTS_DIR)/3_place.odb
image: $(RESULTS_DIR)/3_place.png
cts: $(RESULTS_DIR)/4_cts.odb
grt: $(RESULTS_DIR)/5_grt.odb
route: $(RESULTS_DIR)/5_route.odb
finish: $(RESULTS_DIR)/6_final.odb
gds: $(RESULTS_DIR)/6_final.gds
final: $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.png

# stage inputs by content: a stamp is rewritten only when the sums of its inputs change
$(STAMPS_DIR)/synth.sha: $(RTL_FILES) $(SDC_FILE) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk FORCE
$(STAMPS_DIR)/floorplan.sha: $(RESULTS_DIR)/1_synth.v $(FLOW_DIR)/floorplan.tcl $(FLOW_COMMON) FORCE
$(STAMPS_DIR)/pdn.sha: $(RESULTS_DIR)/2_1_floorplan.odb $(FLOW_DIR)/pdn.tcl $(FLOW_COMMON) FORCE
$(STAMPS_DIR)/scan.sha: $(RESULTS_DIR)/2_2_pdn.odb $(FLOW_DIR)/scan.tcl $(FLOW_COMMON) FORCE
$(STAMPS_DIR)/place.sha: $(RESULTS_DIR)/2_3_scan.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/stitch.tcl $(FLOW_COMMON) FORCE
$(STAMPS_DIR)/image.sha: $(RESULTS_DIR)/3_place.def $(FLOW_DIR)/image.tcl $(FLOW_COMMON) FORCE
$(STAMPS_DIR)/cts.sha: $(RESULTS_DIR)/3_place.odb $(FLOW_DIR)/cts.tcl $(FLOW_COMMON) FORCE
$(STAMPS_DIR)/grt.sha: $(RESULTS_DIR)/4_cts.odb $(FLOW_DIR)/grt.tcl $(FLOW_COMMON) FORCE
$(STAMPS_DIR)/route.sha: $(RESULTS_DIR)/5_grt.odb $(FLOW_DIR)/route.tcl $(FLOW_COMMON) FORCE
$(STAMPS_DIR)/finish.sha: $(RESULTS_DIR)/5_route.odb $(FLOW_DIR)/finish.tcl $(SHIFT_SDC_FILE) $(FLOW_COMMON) FORCE
$(STAMPS_DIR)/gds.sha: $(RESULTS_DIR)/6_final.def $(TOOLS_DIR)/tools.mk FORCE
$(STAMPS_DIR)/final_image.sha: $(RESULTS_DIR)/6_final.def $(FLOW_DIR)/image.tcl $(FLOW_COMMON) FORCE

$(STAMPS_DIR)/%.sha:
	@mkdir -p $(@D) $(REPORTS_DIR) $(LOGS_DIR)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "$(RTL_FILES) $(SYNTH_VT) $(SYNTH_EFFORT) $(DONT_USE_CELLS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RESULTS_DIR)/1_synth.v: $(STAMPS_DIR)/synth.sha
	mkdir -p $(RESULTS_DIR)/equivalence/ref
	$(synth_cmd) > $(LOGS_DIR)/synth.log 2>&1 || (tail -20 $(LOGS_DIR)/synth.log; exit 1)
	$(counts_cmd) > $(LOGS_DIR)/synth_by_module.log 2>&1 || (tail -20 $(LOGS_DIR)/synth_by_module.log; exit 1)
	$(ref_cmd) > $(LOGS_DIR)/reference.log 2>&1 || (tail -20 $(LOGS_DIR)/reference.log; exit 1)

$(RESULTS_DIR)/2_1_floorplan.odb: $(STAMPS_DIR)/floorplan.sha
	$(call pnr_cmd,floorplan) > /dev/null || (tail -20 $(LOGS_DIR)/floorplan.log; exit 1)

$(RESULTS_DIR)/2_2_pdn.odb: $(STAMPS_DIR)/pdn.sha
	$(call pnr_cmd,pdn) > /dev/null || (tail -20 $(LOGS_DIR)/pdn.log; exit 1)

$(RESULTS_DIR)/2_3_scan.odb: $(STAMPS_DIR)/scan.sha
	$(call pnr_cmd,scan) > /dev/null || (tail -20 $(LOGS_DIR)/scan.log; exit 1)

$(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/3_place.def $(RESULTS_DIR)/3_place.v &: $(STAMPS_DIR)/place.sha
	$(call pnr_cmd,place) > /dev/null || (tail -20 $(LOGS_DIR)/place.log; exit 1)

$(RESULTS_DIR)/3_place.png: $(STAMPS_DIR)/image.sha
	$(call image_cmd,3_place) > /dev/null || (tail -20 $(LOGS_DIR)/image_3_place.log; exit 1)

$(RESULTS_DIR)/4_cts.odb $(RESULTS_DIR)/4_cts.def &: $(STAMPS_DIR)/cts.sha
	$(call pnr_cmd,cts) > /dev/null || (tail -20 $(LOGS_DIR)/cts.log; exit 1)

$(RESULTS_DIR)/5_grt.odb: $(STAMPS_DIR)/grt.sha
	$(call pnr_cmd,grt) > /dev/null || (tail -20 $(LOGS_DIR)/grt.log; exit 1)

$(RESULTS_DIR)/5_route.odb: $(STAMPS_DIR)/route.sha
	$(call pnr_cmd,route,$(ROUTE_THREADS)) > /dev/null || (tail -20 $(LOGS_DIR)/route.log; exit 1)

$(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v &: $(STAMPS_DIR)/finish.sha
	$(call pnr_cmd,finish) > /dev/null || (tail -20 $(LOGS_DIR)/finish.log; exit 1)

# the macros have no layout of their own, so their cells stay empty in the merged gds
$(RESULTS_DIR)/6_final.gds: $(STAMPS_DIR)/gds.sha
	$(lyt_cmd) > $(LOGS_DIR)/gds.log 2>&1 || (tail -20 $(LOGS_DIR)/gds.log; exit 1)
	$(gds_cmd) >> $(LOGS_DIR)/gds.log 2>&1 || (tail -20 $(LOGS_DIR)/gds.log; exit 1)

$(RESULTS_DIR)/6_final.png: $(STAMPS_DIR)/final_image.sha
	$(call image_cmd,6_final) > /dev/null || (tail -20 $(LOGS_DIR)/image_6_final.log; exit 1)

# synthesized and placed netlists against the rtl, with scan shift held off
equivalence: $(RESULTS_DIR)/1_synth.v $(RESULTS_DIR)/3_place.odb
	$(call equivalence_cmd,synth,$(RESULTS_DIR)/1_synth.v)
	$(call equivalence_cmd,place,$(RESULTS_DIR)/3_place.v)

# the placed design must pass, and each faulty copy of it must fail
check-floorplan: $(RESULTS_DIR)/3_place.def
	$(call check_cmd,$(RESULTS_DIR)/3_place.def) > $(REPORTS_DIR)/check_floorplan.rpt 2>&1 || (cat $(REPORTS_DIR)/check_floorplan.rpt; exit 1)
	grep -h "check_floorplan:" $(REPORTS_DIR)/check_floorplan.rpt
	mkdir -p $(RESULTS_DIR)/cases
	python3 tests/cases/bad_floorplan.py $(RESULTS_DIR)/3_place.def $(RESULTS_DIR)/cases
	@for case in macro_moved pin_on_south; do \
	  if $(call check_cmd,$(RESULTS_DIR)/cases/$$case.def) > $(REPORTS_DIR)/check_$$case.rpt 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  fi; \
	  grep -h "FAIL\|check_floorplan:" $(REPORTS_DIR)/check_$$case.rpt | sed "s/^/$$case: /"; \
	done

early: $(RESULTS_DIR)/3_place.def
	signoff run signoff/$(DESIGN).toml --early $(RESULTS_DIR)/3_place.def

model:
	$(MAKE) -C model

clean:
	rm -rf $(RESULTS_DIR)
