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
VIEWS_DIR := $(RESULTS_DIR)/views

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE := constraints/$(DESIGN).sdc
SHIFT_SDC_FILE := constraints/$(DESIGN)_shift.sdc
SDC_INCLUDE_DIR := /opt/signoff
MACROS := fakeregfile_128x64 fakeregfile_64x64
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_FILES := $(foreach vt,R L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# one make at a time in a build folder, because a second one would race the first on the stage stamps;
# the make started by hand holds the folder and the makes that it starts share it
ifeq ($(MAKELEVEL),0)
BUILD_GUARD := $(shell sh scripts/build_guard.sh $(abspath $(BUILD_DIR)) $$PPID)
ifneq ($(BUILD_GUARD),)
$(error $(BUILD_GUARD))
endif
endif

FLOW_DIR := flow
BLOCK_DIR := flow/$(DESIGN)
TOOLS_DIR := tools

# the layout that views, sign-off and the checks read: the routed database after the block's engineering change,
# where it has one
ECO_SCRIPT := $(wildcard $(BLOCK_DIR)/eco.tcl)
LAYOUT := $(if $(ECO_SCRIPT),7_eco,6_final)

include $(TOOLS_DIR)/tools.mk

# the lines of a planted case, which say why its check failed on the faulty copy, as it must: each is named for the
# case and carries no FAIL, so that every FAIL in the output of a run is a miss of the design itself
planted = sed -E -e 's/^FAIL:? *//' -e 's/ +FAIL:?( |$$)/\1/g' -e "s/^/planted $(1), caught: /"

export DESIGN PLATFORM_DIR THREADS RESULTS_DIR REPORTS_DIR LOGS_DIR VIEWS_DIR RTL_FILES SDC_FILE SHIFT_SDC_FILE SDC_INCLUDE_DIR MACROS
export FLOW_DIR BLOCK_DIR SYNTH_VT SYNTH_EFFORT DONT_USE_CELLS LAYOUT

ROUTED_SIGNOFF_DIR := $(abspath $(BUILD_DIR))/signoff_routed
ROUTED_PARASITICS := $(ROUTED_SIGNOFF_DIR)/parasitics/SS.spef $(ROUTED_SIGNOFF_DIR)/parasitics/FF.spef
SIGNOFF_DIR := $(abspath $(BUILD_DIR))/signoff/$(DESIGN)
LAYOUT_SIGNOFF_DIR := $(abspath $(BUILD_DIR))/signoff_layout

FLOW_COMMON := $(FLOW_DIR)/setup.tcl $(wildcard $(BLOCK_DIR)/*.tcl) $(SDC_FILE) $(TOOLS_DIR)/tools.mk

.PHONY: all synth floorplan place image cts grt route finish eco gds final equivalence equivalence-final check-floorplan check-spares check-spares-kept kept-places early model clean FORCE
all: final

synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_3_scan.odb
place: $(RESULTS_DIR)/3_place.odb
image: $(RESULTS_DIR)/3_place.png
cts: $(RESULTS_DIR)/4_cts.odb
grt: $(RESULTS_DIR)/5_grt.odb
route: $(RESULTS_DIR)/5_route.odb
finish: $(RESULTS_DIR)/6_final.odb
eco: $(RESULTS_DIR)/7_eco.odb
gds: $(RESULTS_DIR)/$(LAYOUT).gds
final: $(addprefix $(RESULTS_DIR)/$(LAYOUT),.odb .def .v .gds .png)

# stage inputs by content: a stamp is rewritten only when the sums of its inputs change
$(STAMPS_DIR)/synth.sha: $(RTL_FILES) $(SDC_FILE) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk FORCE
$(STAMPS_DIR)/floorplan.sha: $(RESULTS_DIR)/1_synth.v $(FLOW_DIR)/floorplan.tcl $(FLOW_COMMON) FORCE
$(STAMPS_DIR)/pdn.sha: $(RESULTS_DIR)/2_1_floorplan.odb $(FLOW_DIR)/pdn.tcl $(FLOW_COMMON) FORCE
$(STAMPS_DIR)/scan.sha: $(RESULTS_DIR)/2_2_pdn.odb $(FLOW_DIR)/scan.tcl $(FLOW_COMMON) FORCE
$(STAMPS_DIR)/place.sha: $(RESULTS_DIR)/2_3_scan.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/stitch.tcl $(FLOW_DIR)/scan_chains.tcl $(FLOW_DIR)/spares.tcl $(FLOW_COMMON) FORCE
$(STAMPS_DIR)/image.sha: $(RESULTS_DIR)/3_place.def $(FLOW_DIR)/image.tcl $(FLOW_COMMON) FORCE
$(STAMPS_DIR)/cts.sha: $(RESULTS_DIR)/3_place.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/recover.tcl $(FLOW_DIR)/scan_chains.tcl $(FLOW_COMMON) FORCE
$(STAMPS_DIR)/grt.sha: $(RESULTS_DIR)/4_cts.odb $(FLOW_DIR)/grt.tcl $(FLOW_DIR)/recover.tcl $(FLOW_COMMON) FORCE
$(STAMPS_DIR)/route.sha: $(RESULTS_DIR)/5_grt.odb $(FLOW_DIR)/route.tcl $(FLOW_COMMON) FORCE
$(STAMPS_DIR)/finish.sha: $(RESULTS_DIR)/5_route.odb $(FLOW_DIR)/finish.tcl $(SHIFT_SDC_FILE) $(FLOW_COMMON) FORCE
$(STAMPS_DIR)/routed_parasitics.sha: $(RESULTS_DIR)/6_final.def $(wildcard signoff/$(DESIGN)*.toml) FORCE
$(STAMPS_DIR)/eco.sha: $(RESULTS_DIR)/6_final.odb $(ROUTED_PARASITICS) $(FLOW_DIR)/eco.tcl $(FLOW_COMMON) FORCE
$(STAMPS_DIR)/gds.sha: $(RESULTS_DIR)/$(LAYOUT).def $(TOOLS_DIR)/tools.mk FORCE
$(STAMPS_DIR)/final_image.sha: $(RESULTS_DIR)/$(LAYOUT).def $(FLOW_DIR)/image.tcl $(FLOW_COMMON) FORCE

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

$(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route.def &: $(STAMPS_DIR)/route.sha
	$(call pnr_cmd,route,$(ROUTE_THREADS)) > /dev/null || (tail -20 $(LOGS_DIR)/route.log; exit 1)

$(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v &: $(STAMPS_DIR)/finish.sha
	$(call pnr_cmd,finish) > /dev/null || (tail -20 $(LOGS_DIR)/finish.log; exit 1)

# sign-off's extraction of the routed layout, which the engineering change times against
$(ROUTED_PARASITICS) &: $(STAMPS_DIR)/routed_parasitics.sha
	signoff run signoff/$(DESIGN).toml -D layout=6_final --only parasitics --out $(ROUTED_SIGNOFF_DIR) > $(LOGS_DIR)/routed_parasitics.log 2>&1 || \
	  (tail -20 $(LOGS_DIR)/routed_parasitics.log; exit 1)
	grep -h "^PASS *parasitics" $(LOGS_DIR)/routed_parasitics.log

$(RESULTS_DIR)/7_eco.odb $(RESULTS_DIR)/7_eco.def $(RESULTS_DIR)/7_eco.v $(RESULTS_DIR)/7_eco.sdc &: $(STAMPS_DIR)/eco.sha
	ECO_PARASITICS=$(ROUTED_SIGNOFF_DIR)/parasitics $(call pnr_cmd,eco,$(ROUTE_THREADS)) > /dev/null || (tail -20 $(LOGS_DIR)/eco.log; exit 1)
	cat $(REPORTS_DIR)/eco_figures.rpt
	python3 scripts/compare_hold.py $(REPORTS_DIR)/eco_start_hold_ends.rpt $(ROUTED_SIGNOFF_DIR)/timing 50 1.5
	mkdir -p $(RESULTS_DIR)/cases
	python3 tests/cases/bad_hold_report.py $(REPORTS_DIR)/eco_start_hold_ends.rpt $(RESULTS_DIR)/cases/hold_shifted.rpt
	@if python3 scripts/compare_hold.py $(RESULTS_DIR)/cases/hold_shifted.rpt $(ROUTED_SIGNOFF_DIR)/timing 50 1.5 > $(RESULTS_DIR)/cases/hold_shifted.log; then \
	  echo "hold_shifted: passed, but must fail"; exit 1; \
	fi
	@$(call planted,hold_shifted) $(RESULTS_DIR)/cases/hold_shifted.log

# the flow's stage estimates against sign-off's extraction of the routed layout, end by end, which the repair
# margins are set from; a copy with a line it cannot read must fail
CORRELATION_DIR := $(RESULTS_DIR)/correlation

.PHONY: correlation
correlation: $(RESULTS_DIR)/4_cts.odb $(RESULTS_DIR)/5_grt.odb $(RESULTS_DIR)/6_final.odb $(ROUTED_PARASITICS)
	rm -rf $(CORRELATION_DIR)
	mkdir -p $(CORRELATION_DIR)/cases
	for stage in cts grt signoff; do \
	  $(call slacks_cmd,$$stage,$(CORRELATION_DIR)) > /dev/null & \
	done; wait
	python3 scripts/correlation.py $(CORRELATION_DIR) > $(REPORTS_DIR)/correlation.rpt || (cat $(REPORTS_DIR)/correlation.rpt; exit 1)
	cat $(REPORTS_DIR)/correlation.rpt
	cp $(CORRELATION_DIR)/*.rpt $(CORRELATION_DIR)/cases/
	echo "unknown ends follow" >> $(CORRELATION_DIR)/cases/grt_hold.rpt
	@if python3 scripts/correlation.py $(CORRELATION_DIR)/cases > $(CORRELATION_DIR)/cases/unparsed.log 2>&1; then \
	  echo "unparsed: passed, but must fail"; exit 1; \
	fi
	@$(call planted,unparsed) $(CORRELATION_DIR)/cases/unparsed.log

# the macros have no layout of their own, so their cells stay empty in the merged gds
$(RESULTS_DIR)/$(LAYOUT).gds: $(STAMPS_DIR)/gds.sha
	$(lyt_cmd) > $(LOGS_DIR)/gds.log 2>&1 || (tail -20 $(LOGS_DIR)/gds.log; exit 1)
	$(gds_cmd) >> $(LOGS_DIR)/gds.log 2>&1 || (tail -20 $(LOGS_DIR)/gds.log; exit 1)

$(RESULTS_DIR)/$(LAYOUT).png: $(STAMPS_DIR)/final_image.sha
	$(call image_cmd,$(LAYOUT)) > /dev/null || (tail -20 $(LOGS_DIR)/image_$(LAYOUT).log; exit 1)

# hand-off views
.PHONY: views lef lib netlist spef sdc
VIEW_SPEFS := $(VIEWS_DIR)/$(DESIGN)_ss.spef $(VIEWS_DIR)/$(DESIGN)_tt.spef $(VIEWS_DIR)/$(DESIGN)_ff.spef
views: gds lef lib netlist spef sdc
lef: $(VIEWS_DIR)/$(DESIGN).lef
lib: $(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_DIR)/$(DESIGN)_ff.lib
netlist: $(VIEWS_DIR)/$(DESIGN).v
spef: $(VIEW_SPEFS)
sdc: $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc

# the timing models come from a copy of the constraints without the input drivers, because the
# model would count the clock port's driver into every arc; they are written in the functional mode, like the
# functional constraints, since the free test inputs would give them reset and test_mode arcs to the ready outputs
MODEL_SDC_FILE := $(RESULTS_DIR)/timing_model.sdc

$(MODEL_SDC_FILE): $(SDC_FILE)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	! grep -q 'set_driving_cell' $@

$(STAMPS_DIR)/layout_parasitics.sha: $(RESULTS_DIR)/$(LAYOUT).def $(wildcard signoff/$(DESIGN)*.toml) FORCE
$(STAMPS_DIR)/views_slow.sha: $(RESULTS_DIR)/$(LAYOUT).odb $(VIEWS_DIR)/$(DESIGN)_ss.spef $(FLOW_DIR)/views.tcl $(MODEL_SDC_FILE) $(FLOW_COMMON) FORCE
$(STAMPS_DIR)/views_fast.sha: $(RESULTS_DIR)/$(LAYOUT).odb $(VIEWS_DIR)/$(DESIGN)_ff.spef $(FLOW_DIR)/views.tcl $(MODEL_SDC_FILE) $(FLOW_COMMON) FORCE
$(STAMPS_DIR)/views_func.sha: $(RESULTS_DIR)/$(LAYOUT).odb $(FLOW_DIR)/views.tcl $(FLOW_COMMON) FORCE
$(STAMPS_DIR)/views_shift.sha: $(RESULTS_DIR)/$(LAYOUT).odb $(FLOW_DIR)/views.tcl $(SHIFT_SDC_FILE) $(FLOW_COMMON) FORCE

# sign-off's extraction of the delivered layout at SS, TT and FF: the release run's where it judged this layout,
# else a parasitics run of its own
$(VIEW_SPEFS) &: $(STAMPS_DIR)/layout_parasitics.sha
	mkdir -p $(VIEWS_DIR)
	if ! python3 scripts/signoff_parasitics.py $(SIGNOFF_DIR) $(RESULTS_DIR)/$(LAYOUT).def $(VIEWS_DIR) $(DESIGN); then \
	  signoff run signoff/$(DESIGN).toml -D layout=$(LAYOUT) --only parasitics --out $(LAYOUT_SIGNOFF_DIR) > $(LOGS_DIR)/layout_parasitics.log 2>&1 || \
	    { tail -20 $(LOGS_DIR)/layout_parasitics.log; exit 1; }; \
	  python3 scripts/signoff_parasitics.py $(LAYOUT_SIGNOFF_DIR) $(RESULTS_DIR)/$(LAYOUT).def $(VIEWS_DIR) $(DESIGN); \
	fi

# one corner a session, since with both loaded the fast model takes the slow clock-to-output
$(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v &: $(STAMPS_DIR)/views_slow.sha
	mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=slow SIGNOFF_MODE=func SDC_FILE=$(MODEL_SDC_FILE) $(call views_cmd,slow) > /dev/null || (tail -20 $(LOGS_DIR)/views_slow.log; exit 1)

$(VIEWS_DIR)/$(DESIGN)_ff.lib: $(STAMPS_DIR)/views_fast.sha
	mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=fast SIGNOFF_MODE=func SDC_FILE=$(MODEL_SDC_FILE) $(call views_cmd,fast) > /dev/null || (tail -20 $(LOGS_DIR)/views_fast.log; exit 1)

$(VIEWS_DIR)/$(DESIGN)_func.sdc: $(STAMPS_DIR)/views_func.sha
	mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=slow VIEW_MODE=func SIGNOFF_MODE=func $(call views_cmd,func) > /dev/null || (tail -20 $(LOGS_DIR)/views_func.log; exit 1)

$(VIEWS_DIR)/$(DESIGN)_shift.sdc: $(STAMPS_DIR)/views_shift.sha
	mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=slow VIEW_MODE=shift SDC_FILE=$(SHIFT_SDC_FILE) $(call views_cmd,shift) > /dev/null || (tail -20 $(LOGS_DIR)/views_shift.log; exit 1)

# synthesized and placed netlists against the rtl, with scan shift held off
equivalence: $(RESULTS_DIR)/1_synth.v $(RESULTS_DIR)/3_place.odb
	$(call equivalence_cmd,synth,$(RESULTS_DIR)/1_synth.v)
	$(call equivalence_cmd,place,$(RESULTS_DIR)/3_place.v)

equivalence-final: $(RESULTS_DIR)/$(LAYOUT).v
	$(call equivalence_cmd,final,$(RESULTS_DIR)/$(LAYOUT).v)

# the placed design must pass, and each faulty copy of it must fail
check-floorplan: $(RESULTS_DIR)/3_place.def
	$(call check_cmd,$(RESULTS_DIR)/3_place.def) > $(REPORTS_DIR)/check_floorplan.rpt 2>&1 || (cat $(REPORTS_DIR)/check_floorplan.rpt; exit 1)
	grep -h "check_floorplan:" $(REPORTS_DIR)/check_floorplan.rpt
	mkdir -p $(RESULTS_DIR)/cases
	python3 tests/cases/bad_floorplan.py $(RESULTS_DIR)/3_place.def $(RESULTS_DIR)/cases
	@for case in macro_moved pin_on_south spares_removed spare_moved; do \
	  if $(call check_cmd,$(RESULTS_DIR)/cases/$$case.def) > $(REPORTS_DIR)/check_$$case.rpt 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  fi; \
	  grep -h "FAIL\|check_floorplan:" $(REPORTS_DIR)/check_$$case.rpt | $(call planted,$$case); \
	done

# the spares in the final layout: each where placement fixed it, same cell, tied and open; a copy with one
# spare a few sites off must fail
check-spares: $(RESULTS_DIR)/$(LAYOUT).def $(RESULTS_DIR)/3_place.def
	CHECK_PLACED_DEF=$(RESULTS_DIR)/3_place.def $(call check_cmd,$(RESULTS_DIR)/$(LAYOUT).def) > $(REPORTS_DIR)/check_spares.rpt 2>&1 || (cat $(REPORTS_DIR)/check_spares.rpt; exit 1)
	grep -h "spare\|check_floorplan:" $(REPORTS_DIR)/check_spares.rpt
	mkdir -p $(RESULTS_DIR)/cases/final
	python3 tests/cases/bad_floorplan.py $(RESULTS_DIR)/$(LAYOUT).def $(RESULTS_DIR)/cases/final
	@if CHECK_PLACED_DEF=$(RESULTS_DIR)/3_place.def $(call check_cmd,$(RESULTS_DIR)/cases/final/spare_shifted.def) > $(REPORTS_DIR)/check_spare_shifted.rpt 2>&1; then \
	  echo "spare_shifted: passed, but must fail"; exit 1; \
	fi
	@grep -h "FAIL\|check_floorplan:" $(REPORTS_DIR)/check_spare_shifted.rpt | $(call planted,spare_shifted)

# the spares of the previous release's layout, each still in its place in this one, with the same cell but for
# revision spares whose bit changed, and no spare added to an island of that layout; the copy with one spare off and
# the copy with a cell added to a kept island must fail. The committed places were
# written from release 1.3's layout, so their header line, which names the release, is left out of the comparison
SPARE_PLACES := $(BLOCK_DIR)/spare_places.tcl
PIN_PLACES := $(BLOCK_DIR)/pin_places.tcl

check-spares-kept: $(RESULTS_DIR)/$(LAYOUT).def $(PREVIOUS_LAYOUT)
	CHECK_EARLIER_RELEASE=1 CHECK_PLACED_DEF=$(PREVIOUS_LAYOUT) $(call check_cmd,$(RESULTS_DIR)/$(LAYOUT).def) > $(REPORTS_DIR)/check_spares_kept.rpt 2>&1 || \
	  (cat $(REPORTS_DIR)/check_spares_kept.rpt; exit 1)
	grep -h "spare\|check_floorplan:" $(REPORTS_DIR)/check_spares_kept.rpt
	python3 scripts/spare_places.py $(PREVIOUS_LAYOUT) $(PREVIOUS_NAME) $(RESULTS_DIR)/spare_places.tcl
	sed 1d $(RESULTS_DIR)/spare_places.tcl > $(RESULTS_DIR)/spare_places.body && sed 1d $(SPARE_PLACES) | cmp - $(RESULTS_DIR)/spare_places.body
	python3 scripts/pin_places.py $(PREVIOUS_LAYOUT) $(PREVIOUS_NAME) $(RESULTS_DIR)/pin_places.tcl
	sed 1d $(RESULTS_DIR)/pin_places.tcl > $(RESULTS_DIR)/pin_places.body && sed 1d $(PIN_PLACES) | cmp - $(RESULTS_DIR)/pin_places.body
	mkdir -p $(RESULTS_DIR)/cases/final
	python3 tests/cases/bad_floorplan.py $(RESULTS_DIR)/$(LAYOUT).def $(RESULTS_DIR)/cases/final
	@if CHECK_EARLIER_RELEASE=1 CHECK_PLACED_DEF=$(PREVIOUS_LAYOUT) $(call check_cmd,$(RESULTS_DIR)/cases/final/spare_shifted.def) > $(REPORTS_DIR)/check_spare_shifted_kept.rpt 2>&1; then \
	  echo "spare_shifted: passed, but must fail"; exit 1; \
	fi
	@grep -h "FAIL\|check_floorplan:" $(REPORTS_DIR)/check_spare_shifted_kept.rpt | $(call planted,spare_shifted)
	@if CHECK_EARLIER_RELEASE=1 CHECK_PLACED_DEF=$(PREVIOUS_LAYOUT) $(call check_cmd,$(RESULTS_DIR)/cases/final/spare_added.def) > $(REPORTS_DIR)/check_spare_added_kept.rpt 2>&1; then \
	  echo "spare_added: passed, but must fail"; exit 1; \
	fi
	@grep -q "^FAIL: .* moved, resized or added: .*spare_disp_inv9 added" $(REPORTS_DIR)/check_spare_added_kept.rpt || \
	  { echo "spare_added: failed, but not on the cell added to a kept island"; exit 1; }
	@grep -h "FAIL\|check_floorplan:" $(REPORTS_DIR)/check_spare_added_kept.rpt | $(call planted,spare_added)

# the registers and outputs whose logic differs from the previous release's, on the two synthesized netlists
.PHONY: change-count
change-count: $(RESULTS_DIR)/1_synth.v $(PREVIOUS_LAYOUT)
	$(call change_cmd,$(PREVIOUS_DIR)/$(DESIGN)/1_synth.v,$(RESULTS_DIR)/1_synth.v,$(RESULTS_DIR)/change) > $(REPORTS_DIR)/change_count.rpt || \
	  (cat $(REPORTS_DIR)/change_count.rpt; exit 1)
	cat $(REPORTS_DIR)/change_count.rpt
	@if $(call change_cmd,$(RESULTS_DIR)/1_synth.v,$(RESULTS_DIR)/missing.v,$(RESULTS_DIR)/change_missing) > /dev/null 2>&1; then \
	  echo "missing: passed without the newer netlist, but must fail"; exit 1; \
	fi
	@echo "missing: failed without the newer netlist, as it must"

# the block settings of kept spare and pin places, generated from the previous release's layout
kept-places: $(PREVIOUS_LAYOUT)
	python3 scripts/spare_places.py $(PREVIOUS_LAYOUT) $(PREVIOUS_NAME) $(SPARE_PLACES)
	python3 scripts/pin_places.py $(PREVIOUS_LAYOUT) $(PREVIOUS_NAME) $(PIN_PLACES)

early: $(RESULTS_DIR)/3_place.def
	signoff run signoff/$(DESIGN).toml --early $(RESULTS_DIR)/3_place.def --out $(abspath $(BUILD_DIR))/signoff_early

model:
	$(MAKE) -C model

clean:
	rm -rf $(RESULTS_DIR)

include $(TOOLS_DIR)/checks.mk

# the specification's targets that sign-off doesn't measure
INSERTION_LIMIT_PS := 350
SLVT_LIMIT_PCT := 32

CHECK_NETLIST ?= $(RESULTS_DIR)/$(LAYOUT).v
CHECK_DB ?= $(RESULTS_DIR)/$(LAYOUT).odb
CASES_DIR := $(CHECKS_DIR)/cases

CHECK_TARGETS := check-scan check-four-state check-insertion check-vt-share check-gates check-revision-ties

.PHONY: checks $(CHECK_TARGETS)
checks: $(CHECK_TARGETS)

$(CELL_MODELS): $(TOOLS_DIR)/checks.mk
	$(cell_models_cmd)

# each check must pass on the design and fail on each faulty copy
check-scan: $(CHECK_NETLIST) $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)/scan $(CASES_DIR)/broken_chain $(CASES_DIR)/se_tied $(CASES_DIR)/spare_enabled
	tclsh scripts/check_scan_shift.tcl $(CHECK_NETLIST) $(CHECKS_DIR)/scan/chains.svh
	$(call scan_shift_cmd,$(CHECKS_DIR)/scan,$(CHECK_NETLIST)) > $(CHECKS_DIR)/scan/shift.log 2>&1 || (tail -20 $(CHECKS_DIR)/scan/shift.log; exit 1)
	grep -h "^scan_shift: .* PASS$$" $(CHECKS_DIR)/scan/shift.log
	tclsh tests/cases/bad_scan_chains.tcl $(CHECK_NETLIST) $(CASES_DIR)
	@if tclsh scripts/check_scan_shift.tcl $(CASES_DIR)/broken_chain.v $(CASES_DIR)/broken_chain/chains.svh > $(CASES_DIR)/broken_chain.log; then \
	  echo "broken_chain: passed, but must fail"; exit 1; \
	fi
	@grep -h "FAIL\|broken" $(CASES_DIR)/broken_chain.log | $(call planted,broken_chain)
	@if tclsh scripts/check_scan_shift.tcl $(CASES_DIR)/spare_enabled.v $(CASES_DIR)/spare_enabled/chains.svh > $(CASES_DIR)/spare_enabled.log; then \
	  echo "spare_enabled: passed, but must fail"; exit 1; \
	fi
	@grep -h "FAIL\|spare" $(CASES_DIR)/spare_enabled.log | $(call planted,spare_enabled)
	tclsh scripts/check_scan_shift.tcl $(CASES_DIR)/se_tied.v $(CASES_DIR)/se_tied/chains.svh > $(CASES_DIR)/se_tied.log
	@if $(call scan_shift_cmd,$(CASES_DIR)/se_tied,$(CASES_DIR)/se_tied.v) >> $(CASES_DIR)/se_tied.log 2>&1; then \
	  echo "se_tied: passed, but must fail"; exit 1; \
	fi
	@grep -h "^scan_shift: .*FAIL$$" $(CASES_DIR)/se_tied.log | $(call planted,se_tied)

check-four-state: $(RTL_FILES) $(RESULTS_DIR)/1_synth.v $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)/four_state
	$(call four_state_cmd,rtl,$(RTL_FILES)) > $(CHECKS_DIR)/four_state/rtl.log 2>&1 || (tail -20 $(CHECKS_DIR)/four_state/rtl.log; exit 1)
	grep -h "^four_state: .* PASS$$" $(CHECKS_DIR)/four_state/rtl.log
	$(call four_state_cmd,synth,$(RESULTS_DIR)/1_synth.v) > $(CHECKS_DIR)/four_state/synth.log 2>&1 || (tail -20 $(CHECKS_DIR)/four_state/synth.log; exit 1)
	grep -h "^four_state: .* PASS$$" $(CHECKS_DIR)/four_state/synth.log
	tclsh tests/cases/bad_four_state.tcl rtl $(CASES_DIR)/pslverr_unreset
	@if $(call four_state_cmd,pslverr_unreset,$(addprefix $(CASES_DIR)/pslverr_unreset/,$(notdir $(RTL_FILES)))) \
	    > $(CASES_DIR)/pslverr_unreset.log 2>&1; then \
	  echo "pslverr_unreset: passed, but must fail"; exit 1; \
	fi
	@grep -h "^four_state: .*FAIL$$" $(CASES_DIR)/pslverr_unreset.log | $(call planted,pslverr_unreset)

# every run of the bench list on the RTL in the four-state simulator from X; a planted fault in the RTL and a
# test_mode change outside reset in the bench must each fail it
BENCH_RUNS_DIR := $(CHECKS_DIR)/bench_runs
BENCH_RUN_CASES := load_kill_lost test_mode_outside_reset

.PHONY: check-bench-runs
check-bench-runs: design.json $(RTL_FILES) $(BENCH_FILES) $(CELL_MODELS)
	rm -rf $(BENCH_RUNS_DIR) && mkdir -p $(BENCH_RUNS_DIR)/cases $(REPORTS_DIR)
	$(call bench_runs_cmd,.,$(BENCH_RUNS_DIR)/design) > $(REPORTS_DIR)/check_bench_runs.rpt || (cat $(REPORTS_DIR)/check_bench_runs.rpt; exit 1)
	cat $(REPORTS_DIR)/check_bench_runs.rpt
	@set -e; for case in $(BENCH_RUN_CASES); do \
	  copy=$(BENCH_RUNS_DIR)/cases/$$case; mkdir -p $$copy; cp -r design.json rtl tb $$copy/; \
	  patch -s -d $$copy -p1 < tests/faults/$$case.patch; \
	  if $(call bench_runs_cmd,$$copy,$$copy/runs) > $$copy.rpt; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  fi; \
	  grep -h "FAIL$$" $$copy.rpt | $(call planted,$$case); \
	done

# every clock gate closed through the idle window, and those of unused contexts, pipes and queues at partial load;
# the watcher binds to the gate cells, which the sign-off bench may not do
GATES_DIR := $(CHECKS_DIR)/gates

check-gates: $(RTL_FILES) $(BENCH_FILES) tb/gsu_gate_watch.sv $(CELL_MODELS)
	mkdir -p $(GATES_DIR)
	$(call gates_cmd,$(RTL_FILES),$(call bench_plusargs,idle)) > $(GATES_DIR)/idle.log 2>&1 || (tail -20 $(GATES_DIR)/idle.log; exit 1)
	$(call gates_cmd,$(RTL_FILES),$(call bench_plusargs,partial)) > $(GATES_DIR)/partial.log 2>&1 || (tail -20 $(GATES_DIR)/partial.log; exit 1)
	grep -q "BENCH PASS" $(GATES_DIR)/idle.log && grep -q "BENCH PASS" $(GATES_DIR)/partial.log
	grep -h "clock gates held closed" $(GATES_DIR)/idle.log $(GATES_DIR)/partial.log
	tclsh tests/cases/bad_gates.tcl rtl $(CASES_DIR)/store_gate_open
	-$(call gates_cmd,$(addprefix $(CASES_DIR)/store_gate_open/,$(notdir $(RTL_FILES))),$(call bench_plusargs,partial)) \
	  > $(CASES_DIR)/store_gate_open.log 2>&1
	@if ! grep -q "BENCH FAIL" $(CASES_DIR)/store_gate_open.log; then \
	  echo "store_gate_open: passed, but must fail"; exit 1; \
	fi
	@grep -h "clock gate u_issue.u_store_gate.* opened" $(CASES_DIR)/store_gate_open.log | head -1 | $(call planted,store_gate_open)

# the placed database has no clock tree, so it must miss the limit
check-insertion: $(CHECK_DB) $(RESULTS_DIR)/3_place.odb
	mkdir -p $(CHECKS_DIR)/insertion $(CASES_DIR)
	$(call insertion_cmd,func,constraints/$(DESIGN).sdc,$(CHECK_DB),$(INSERTION_LIMIT_PS)) > $(CHECKS_DIR)/insertion/func.log 2>&1 || (tail -20 $(CHECKS_DIR)/insertion/func.log; exit 1)
	grep -h "^insertion_delay_ps" $(CHECKS_DIR)/insertion/func.log
	$(call insertion_cmd,shift,constraints/$(DESIGN)_shift.sdc,$(CHECK_DB),$(INSERTION_LIMIT_PS)) > $(CHECKS_DIR)/insertion/shift.log 2>&1 || (tail -20 $(CHECKS_DIR)/insertion/shift.log; exit 1)
	grep -h "^insertion_delay_ps" $(CHECKS_DIR)/insertion/shift.log
	@if $(call insertion_cmd,func,constraints/$(DESIGN).sdc,$(RESULTS_DIR)/3_place.odb,$(INSERTION_LIMIT_PS)) > $(CASES_DIR)/no_tree.log 2>&1; then \
	  echo "no_tree: passed, but must fail"; exit 1; \
	fi
	@grep -h "^insertion_delay_ps .*FAIL$$" $(CASES_DIR)/no_tree.log | $(call planted,no_tree)

check-vt-share: $(CHECK_NETLIST)
	mkdir -p $(CASES_DIR)
	tclsh scripts/check_vt_share.tcl $(CHECK_NETLIST) $(SLVT_LIMIT_PCT)
	tclsh tests/cases/bad_vt_share.tcl $(CHECK_NETLIST) $(CASES_DIR)/half_slvt.v
	@if tclsh scripts/check_vt_share.tcl $(CASES_DIR)/half_slvt.v $(SLVT_LIMIT_PCT) > $(CASES_DIR)/half_slvt.log; then \
	  echo "half_slvt: passed, but must fail"; exit 1; \
	fi
	@grep -h "FAIL$$" $(CASES_DIR)/half_slvt.log | $(call planted,half_slvt)

# each minor revision bit read from its own tie cell alone, so that a metal-only change can flip it
check-revision-ties: $(CHECK_NETLIST)
	mkdir -p $(CASES_DIR)
	python3 scripts/check_revision_ties.py $(CHECK_NETLIST) $(PLATFORM_DIR)
	python3 tests/cases/bad_revision_ties.py $(CHECK_NETLIST) $(CASES_DIR)/revision_retied.v
	@if python3 scripts/check_revision_ties.py $(CASES_DIR)/revision_retied.v $(PLATFORM_DIR) > $(CASES_DIR)/revision_retied.log; then \
	  echo "revision_retied: passed, but must fail"; exit 1; \
	fi
	@grep -h "FAIL$$" $(CASES_DIR)/revision_retied.log | $(call planted,revision_retied)

# the views in an integration top, against the routed block at the same corner: pins on their edges, supply
# pins and obstructions, the slack of every port of the interfaces through the models, and every arc of the
# models on a path of the block in the functional mode; a model with a reset or test_mode arc to disp_ready must fail
VIEWS_CHECK_DIR := $(CHECKS_DIR)/views
VIEWS_LIMIT_PS := 2
VIEW_LEF := $(VIEWS_DIR)/$(DESIGN).lef
VIEW_LIBS := $(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_DIR)/$(DESIGN)_ff.lib
VIEWS_ARC_CASES := reset_to_ready test_mode_to_ready

.PHONY: check-views
check-views: $(VIEW_LEF) $(VIEW_LIBS) $(VIEWS_DIR)/$(DESIGN)_ss.spef $(VIEWS_DIR)/$(DESIGN)_ff.spef
	rm -rf $(VIEWS_CHECK_DIR) && mkdir -p $(VIEWS_CHECK_DIR)/cases
	$(call views_check_cmd,block,slow,$(VIEWS_CHECK_DIR)) > $(VIEWS_CHECK_DIR)/block_slow.log 2>&1 || \
	  (tail -20 $(VIEWS_CHECK_DIR)/block_slow.log; exit 1)
	$(call views_check_cmd,block,fast,$(VIEWS_CHECK_DIR)) > $(VIEWS_CHECK_DIR)/block_fast.log 2>&1 || \
	  (tail -20 $(VIEWS_CHECK_DIR)/block_fast.log; exit 1)
	$(call views_check_cmd,top,slow,$(VIEWS_CHECK_DIR),$(VIEW_LEF),$(VIEWS_DIR)/$(DESIGN)_ss.lib) > $(VIEWS_CHECK_DIR)/top_slow.log 2>&1 || \
	  (grep -h "check_views\|Error" $(VIEWS_CHECK_DIR)/top_slow.log; exit 1)
	$(call views_check_cmd,top,fast,$(VIEWS_CHECK_DIR),$(VIEW_LEF),$(VIEWS_DIR)/$(DESIGN)_ff.lib) > $(VIEWS_CHECK_DIR)/top_fast.log 2>&1 || \
	  (grep -h "check_views\|Error" $(VIEWS_CHECK_DIR)/top_fast.log; exit 1)
	grep -h "^check_views: .* PASS$$" $(VIEWS_CHECK_DIR)/top_slow.log > $(REPORTS_DIR)/check_views.rpt
	grep -h "^check_views: .* arcs of the model .* PASS$$" $(VIEWS_CHECK_DIR)/top_fast.log >> $(REPORTS_DIR)/check_views.rpt
	tclsh scripts/compare_views.tcl $(VIEWS_CHECK_DIR) $(VIEWS_LIMIT_PS) >> $(REPORTS_DIR)/check_views.rpt || (cat $(REPORTS_DIR)/check_views.rpt; exit 1)
	cat $(REPORTS_DIR)/check_views.rpt
	tclsh tests/cases/bad_views.tcl $(VIEW_LEF) $(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_CHECK_DIR)/cases
	@set -e; cases=$(VIEWS_CHECK_DIR)/cases; \
	for case in pin_moved arc_changed $(VIEWS_ARC_CASES); do \
	  mkdir -p $$cases/$$case; cp $(VIEWS_CHECK_DIR)/block_* $(VIEWS_CHECK_DIR)/top_fast.tsv $$cases/$$case/; \
	done; \
	if $(call views_check_cmd,top,slow,$$cases/pin_moved,$$cases/pin_moved.lef,$(VIEWS_DIR)/$(DESIGN)_ss.lib) > $$cases/pin_moved.log 2>&1; then \
	  echo "pin_moved: passed, but must fail"; exit 1; \
	fi; \
	grep -h "FAIL$$" $$cases/pin_moved.log | $(call planted,pin_moved); \
	$(call views_check_cmd,top,slow,$$cases/arc_changed,$(VIEW_LEF),$$cases/arc_changed.lib) > $$cases/arc_changed.log 2>&1; \
	if tclsh scripts/compare_views.tcl $$cases/arc_changed $(VIEWS_LIMIT_PS) > $$cases/arc_changed.rpt; then \
	  echo "arc_changed: passed, but must fail"; exit 1; \
	fi; \
	grep -h "FAIL$$" $$cases/arc_changed.rpt | $(call planted,arc_changed); \
	for case in $(VIEWS_ARC_CASES); do \
	  if $(call views_check_cmd,top,slow,$$cases/$$case,$(VIEW_LEF),$$cases/$$case.lib) > $$cases/$$case.log 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  fi; \
	  grep -q "arcs of the model .* on no path .*FAIL$$" $$cases/$$case.log || \
	    { echo "$$case: failed, but not on the arcs of the model"; tail -5 $$cases/$$case.log; exit 1; }; \
	  grep -h "arcs of the model .* on no path .*FAIL$$" $$cases/$$case.log | $(call planted,$$case); \
	done

# the reference arrivals and the clock pins' Liberty insertion that the integration notes give the chip, one corner a
# session; constraints without a reference pin must fail
ARRIVALS_DIR := $(CHECKS_DIR)/arrivals

.PHONY: reference-arrivals
reference-arrivals: $(RESULTS_DIR)/$(LAYOUT).odb $(VIEW_LIBS) $(VIEWS_DIR)/$(DESIGN)_ss.spef $(VIEWS_DIR)/$(DESIGN)_ff.spef $(VIEWS_DIR)/$(DESIGN)_func.sdc
	rm -rf $(ARRIVALS_DIR) && mkdir -p $(ARRIVALS_DIR)
	$(call arrivals_cmd,slow,$(VIEWS_DIR)/$(DESIGN)_func.sdc,ss) > $(ARRIVALS_DIR)/slow.log 2>&1 || (tail -20 $(ARRIVALS_DIR)/slow.log; exit 1)
	$(call arrivals_cmd,fast,$(VIEWS_DIR)/$(DESIGN)_func.sdc,ff) > $(ARRIVALS_DIR)/fast.log 2>&1 || (tail -20 $(ARRIVALS_DIR)/fast.log; exit 1)
	grep -h "^reference_arrival \|^liberty_insertion " $(ARRIVALS_DIR)/slow.log $(ARRIVALS_DIR)/fast.log > $(REPORTS_DIR)/reference_arrivals.rpt
	cat $(REPORTS_DIR)/reference_arrivals.rpt
	@sed -E 's/ -reference_pin \[get_pins \{[^}]+\}\]//' $(VIEWS_DIR)/$(DESIGN)_func.sdc > $(ARRIVALS_DIR)/no_reference.sdc; \
	if $(call arrivals_cmd,slow,$(ARRIVALS_DIR)/no_reference.sdc,ss) > $(ARRIVALS_DIR)/no_reference.log 2>&1; then \
	  echo "no_reference: passed, but must fail"; exit 1; \
	fi; \
	grep -h "FAIL$$" $(ARRIVALS_DIR)/no_reference.log | $(call planted,no_reference)

include $(TOOLS_DIR)/power.mk

# power at idle and partial load against full load, from gate-level runs of the bench
BENCH_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
bench_plusargs = $(shell grep -o '"+test=$(1)[ "][^"]*' design.json | tr -d '"') +period_ns=1.25
window_of = sed -n -E 's/^FIGURE $(1)_(start|end)_ns ([0-9.]+)$$/\2/p' $(2) | paste -sd ' '

POWER_STAGE := $(if $(wildcard $(RESULTS_DIR)/$(LAYOUT).odb),$(LAYOUT),3_place)
POWER_NETLIST := $(RESULTS_DIR)/$(POWER_STAGE).v
POWER_DB := $(RESULTS_DIR)/$(POWER_STAGE).odb
POWER_SPEF ?= $(wildcard $(RESULTS_DIR)/$(POWER_STAGE).spef)
POWER_IDLE_LIMIT_PCT := 15
POWER_PARTIAL_LIMIT_PCT := 40

.PHONY: check-power check-idle-macros

$(POWER_DIR)/%.vcd: $(POWER_NETLIST) $(BENCH_FILES) tests/power/activity_dump.sv $(CELL_MODELS)
	mkdir -p $(@D)
	-$(call power_sim_cmd,$<,$(call bench_plusargs,$*)) > $(@D)/$*.log 2>&1
	grep -h BENCH $(@D)/$*.log | sed "s/^/$* on $(POWER_STAGE): /"
	$(call window_of,$*,$(@D)/$*.log) > $(@D)/$*.window
	read from to < $(@D)/$*.window && test -n "$$to" && \
	  $(call power_sim_cmd,$<,$(call bench_plusargs,$*) +activity_file=$@.new +activity_from_ns=$$from +activity_to_ns=$$to) \
	  > $(@D)/$*.activity.log 2>&1; test "$$($(call window_of,$*,$(@D)/$*.activity.log))" = "$$(cat $(@D)/$*.window)"
	mv $@.new $@

check-power: $(POWER_DIR)/workload.vcd $(POWER_DIR)/idle.vcd $(POWER_DIR)/partial.vcd
	$(call power_ratio_cmd,$(POWER_DB),$(POWER_DIR),$(POWER_IDLE_LIMIT_PCT),$(POWER_PARTIAL_LIMIT_PCT)) \
	  > $(REPORTS_DIR)/check_power.rpt 2>&1 || (cat $(REPORTS_DIR)/check_power.rpt; exit 1)
	grep -h "^power" $(REPORTS_DIR)/check_power.rpt
	tclsh tests/cases/bad_power.tcl $(POWER_DIR) $(POWER_DIR)/cases $(REPORTS_DIR)/check_power.rpt
	! $(call power_ratio_cmd,$(POWER_DB),$(POWER_DIR)/cases/idle_busy,$(POWER_IDLE_LIMIT_PCT),$(POWER_PARTIAL_LIMIT_PCT)) \
	  > $(REPORTS_DIR)/check_power_idle_busy.rpt 2>&1
	read idle partial < $(POWER_DIR)/cases/tight_limits && \
	  ! $(call power_ratio_cmd,$(POWER_DB),$(POWER_DIR),$$idle,$$partial) > $(REPORTS_DIR)/check_power_tight.rpt 2>&1
	grep -h "FAIL" $(REPORTS_DIR)/check_power_idle_busy.rpt | $(call planted,idle_busy)
	grep -h "FAIL" $(REPORTS_DIR)/check_power_tight.rpt | $(call planted,tight_limits)

check-idle-macros: $(POWER_DIR)/idle.vcd
	tclsh scripts/check_idle_macros.tcl $(POWER_NETLIST) $< $(POWER_DIR)/idle.window "$(MACROS)"
	tclsh tests/cases/bad_idle_macros.tcl $< $(POWER_DIR)/idle.window $(POWER_DIR)/cases
	for case in enable_high clock_toggles; do \
	  ! tclsh scripts/check_idle_macros.tcl $(POWER_NETLIST) $(POWER_DIR)/cases/idle_$$case.vcd $(POWER_DIR)/idle.window "$(MACROS)" \
	    > $(POWER_DIR)/cases/idle_$$case.log || { echo "$$case: passed, but must fail"; exit 1; }; \
	  grep -h "FAIL$$\| not low \| toggles " $(POWER_DIR)/cases/idle_$$case.log | $(call planted,$$case); \
	done

# hold cells by origin and power by group at SS, on the layout and activity of an existing build, with sign-off's
# parasitics; nothing is rebuilt, so a build made elsewhere (BUILD_DIR) is read as it is
CENSUS_DB ?= $(RESULTS_DIR)/$(LAYOUT).odb
CENSUS_SPEF ?= $(abspath $(BUILD_DIR))/signoff/$(DESIGN)/parasitics/SS.spef
CENSUS_REPORT ?= $(REPORTS_DIR)/census.rpt

.PHONY: census
census:
	mkdir -p $(dir $(CENSUS_REPORT))
	$(call census_cmd,$(CENSUS_DB),$(CENSUS_SPEF),$(POWER_DIR),$(CENSUS_REPORT)) > $(CENSUS_REPORT).log 2>&1 || (tail -20 $(CENSUS_REPORT).log; exit 1)
	cat $(CENSUS_REPORT)
	@if $(call census_cmd,$(CENSUS_DB),$(CENSUS_REPORT).missing.spef,$(POWER_DIR),$(CENSUS_REPORT).no_spef) > $(CENSUS_REPORT).no_spef.log 2>&1; then \
	  echo "no_spef: passed, but must fail"; exit 1; \
	fi
	@grep -h "FAIL$$" $(CENSUS_REPORT).no_spef.log | $(call planted,no_spef)

# low-threshold cells at each stage of an existing build, what each stage moved, and how many lie in the fan-in cones
# of the ends that the tree stage found under the repair margin before its repair; nothing is rebuilt
ORIGIN_DIR ?= $(RESULTS_DIR)/vt_origin
ORIGIN_REPORT ?= $(REPORTS_DIR)/vt_origin.rpt
ORIGIN_MARGIN ?= $(shell sed -n 's/^set setup_margin //p' $(BLOCK_DIR)/clock.tcl)
ORIGIN_STAGES := 2_1_floorplan 3_1_global 3_3_repair 3_place 4_1_tree 4_cts 5_1_global 5_grt 5_route 6_final 7_eco

.PHONY: vt-origin
vt-origin:
	rm -rf $(ORIGIN_DIR) && mkdir -p $(ORIGIN_DIR)/missing
	$(call origin_cmd,$(RESULTS_DIR),$(ORIGIN_DIR),$(ORIGIN_REPORT),$(ORIGIN_MARGIN),ends) > $(ORIGIN_DIR)/ends.log 2>&1 || (tail -20 $(ORIGIN_DIR)/ends.log; exit 1)
	for stage in $(ORIGIN_STAGES); do \
	  $(call origin_cmd,$(RESULTS_DIR),$(ORIGIN_DIR),$(ORIGIN_REPORT),$(ORIGIN_MARGIN),stage,$$stage) > $(ORIGIN_DIR)/$$stage.log 2>&1 || \
	    { tail -20 $(ORIGIN_DIR)/$$stage.log; exit 1; }; \
	done
	$(call origin_cmd,$(RESULTS_DIR),$(ORIGIN_DIR),$(ORIGIN_REPORT),$(ORIGIN_MARGIN),summary) > $(ORIGIN_DIR)/summary.log 2>&1 || (tail -20 $(ORIGIN_DIR)/summary.log; exit 1)
	cat $(ORIGIN_REPORT)
	@if $(call origin_cmd,$(ORIGIN_DIR)/missing,$(ORIGIN_DIR)/missing,$(ORIGIN_DIR)/missing/vt_origin.rpt,$(ORIGIN_MARGIN),ends) > $(ORIGIN_DIR)/missing.log 2>&1; then \
	  echo "missing: passed without the stage databases, but must fail"; exit 1; \
	fi
	@grep -h "FAIL$$" $(ORIGIN_DIR)/missing.log | $(call planted,missing)

# slew and load slack at the outputs of the cells that the threshold recovery moved, on an existing build: the tree
# and global-route stages are replayed in a scratch folder to name those cells (about 12 minutes), then the routed
# layout is read on its own extraction and on sign-off's; nothing is rebuilt, and a build without its stage
# databases must fail
LIMITS_DIR ?= $(RESULTS_DIR)/recovered_limits

.PHONY: recovered-limits
recovered-limits:
	rm -rf $(LIMITS_DIR) && mkdir -p $(LIMITS_DIR)/missing
	for stage in cts grt final eco; do \
	  $(call limits_cmd,$$stage,$(LIMITS_DIR)) > $(LIMITS_DIR)/$$stage.out 2>&1 || { tail -20 $(LIMITS_DIR)/$$stage.out; exit 1; }; \
	  grep -h "^recovered_limits:" $(LIMITS_DIR)/$$stage.out; \
	done > $(REPORTS_DIR)/recovered_limits.rpt
	cat $(REPORTS_DIR)/recovered_limits.rpt
	@if RESULTS_DIR=$(LIMITS_DIR)/missing $(call limits_cmd,grt,$(LIMITS_DIR)/missing) > $(LIMITS_DIR)/missing.out 2>&1; then \
	  echo "missing: passed without the stage databases, but must fail"; exit 1; \
	fi
	@grep -h "FAIL$$" $(LIMITS_DIR)/missing.out | $(call planted,missing)

# hold terms of input ports against the reference register, one line per port, and the hold cells below the
# ports by interface; any layout database of a build, read as it is, on the placement or global-route estimate,
# in the functional mode or with the test inputs free as the layout stages time them
TERMS_DB ?= $(RESULTS_DIR)/4_1_tree.odb
TERMS_CORNER ?= fast
TERMS_PORTS ?= idx_data[*]
TERMS_PARASITICS ?= placement
TERMS_MODE ?= func
TERMS_REFERENCE ?= wired
TERMS_REPORT ?= $(REPORTS_DIR)/port_hold_terms_$(basename $(notdir $(TERMS_DB)))_$(TERMS_CORNER)_$(TERMS_PARASITICS)_$(TERMS_MODE).rpt

.PHONY: port-terms
port-terms:
	mkdir -p $(dir $(TERMS_REPORT))
	$(call terms_cmd,$(TERMS_DB),$(TERMS_CORNER),$(TERMS_PORTS),$(TERMS_PARASITICS),$(TERMS_MODE),$(TERMS_REFERENCE)) > $(TERMS_REPORT).log 2>&1 || (tail -20 $(TERMS_REPORT).log; exit 1)
	sed -n '/^terms:/,$$p' $(TERMS_REPORT).log | grep -v '^\[' > $(TERMS_REPORT)
	cat $(TERMS_REPORT)

# the whole sign-off: every stage to gds, the sign-off command, then the views, each of the project's own checks and
# the IR map
.PHONY: signoff own-checks ci ci-function ci-early picture ir-alignment ir-map
# SIGNOFF_FLAGS takes the sign-off command's --release and --record
SIGNOFF_FLAGS ?=

# release 1.6's layout, rebuilt from its own commit beside this one, is the start of the frozen check of pins,
# pin order and outline; its tree keeps build/ as a link to the folder that holds its results
PREVIOUS_RELEASE := a486193
PREVIOUS_NAME := 1.6
PREVIOUS_DIR := $(abspath $(BUILD_DIR))/release_1_6
PREVIOUS_LAYOUT := $(PREVIOUS_DIR)/$(DESIGN)/7_eco.def

.PHONY: previous-release
previous-release: $(PREVIOUS_LAYOUT)

$(PREVIOUS_LAYOUT):
	rm -rf $(PREVIOUS_DIR) && mkdir -p $(PREVIOUS_DIR)/source
	git archive $(PREVIOUS_RELEASE) | tar -x -C $(PREVIOUS_DIR)/source
	ln -sfn .. $(PREVIOUS_DIR)/source/build
	$(MAKE) --no-print-directory -C $(PREVIOUS_DIR)/source final > $(PREVIOUS_DIR)/make.log 2>&1 || \
	  { tail -20 $(PREVIOUS_DIR)/make.log; exit 1; }
	test -s $@

OWN_CHECKS := check-floorplan check-spares check-spares-kept $(CHECK_TARGETS) check-bench-runs check-power check-idle-macros \
  check-views equivalence-final
SIGNOFF_STEPS := signoff-command views $(OWN_CHECKS) ir-map
STEPS_DIR := $(abspath $(BUILD_DIR))/signoff_steps

# release 1.6's layout is built at the same time as this one's, and a failure there stops the run. Then each step
# runs whatever the steps before it gave, with its output shown and kept in a log of its own: the views follow the
# sign-off command, so that their parasitics are its own. The last lines count the steps that passed and name
# each one that missed, with its FAIL lines, and make fails when any step missed
signoff:
	$(MAKE) --no-print-directory previous-release & previous=$$!; \
	$(MAKE) --no-print-directory final; status=$$?; \
	wait $$previous && test $$status -eq 0
	@rm -rf $(STEPS_DIR) && mkdir -p $(STEPS_DIR); \
	for step in $(SIGNOFF_STEPS); do \
	  { $(MAKE) -k --no-print-directory $$step; echo $$? > $(STEPS_DIR)/$$step.status; } 2>&1 | tee $(STEPS_DIR)/$$step.log; \
	done; \
	missed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  test "$$(cat $(STEPS_DIR)/$$step.status)" = 0 || missed="$$missed $$step"; \
	done; \
	echo "signoff: $$(( $(words $(SIGNOFF_STEPS)) - $$(echo $$missed | wc -w) )) of $(words $(SIGNOFF_STEPS)) steps passed"; \
	for step in $$missed; do \
	  echo "signoff: $$step missed (log $(STEPS_DIR)/$$step.log)"; \
	  if grep -q "FAIL" $(STEPS_DIR)/$$step.log; then \
	    grep -h "FAIL" $(STEPS_DIR)/$$step.log | sed "s/^/signoff:   /"; \
	  else \
	    tail -3 $(STEPS_DIR)/$$step.log | sed "s/^/signoff:   /"; \
	  fi; \
	done; \
	test -z "$$missed"

.PHONY: signoff-command
signoff-command:
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)

own-checks: $(OWN_CHECKS)

# continuous integration: every step runs, and the last line counts them
CI_STEPS := ci-function check-bench-runs model place equivalence ci-early check-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(abspath $(BUILD_DIR))/signoff_function

ci-early: early

# the small layout picture that the README shows, made from the routed design's picture
picture: $(RESULTS_DIR)/$(LAYOUT).png
	convert $< -resize 560x -colors 96 PNG8:runs/layout.png

# the bump alignment with the highest static drop, from four parallel shards of the sweep
IR_DIR ?= $(abspath $(BUILD_DIR))/ir
IR_CELL_MW := 14.15
IR_MACRO_MW := 1.66

ir-alignment: $(RESULTS_DIR)/$(LAYOUT).def
	mkdir -p $(IR_DIR)
	for shard in 0 1 2 3; do $(call ir_cmd,$$shard,4) > $(IR_DIR)/shard_$$shard.log 2>&1 & done; wait
	$(call ir_cmd,summary) | tee $(IR_DIR)/summary.log

# the full-load IR map of each rail, as a picture and a report, from the voltage at every supply pin in the
# sign-off run's ir output; the run must have judged this very layout
IR_MAP_FILES := $(VIEWS_DIR)/$(DESIGN)_ir.rpt $(VIEWS_DIR)/$(DESIGN)_ir_VDD.png $(VIEWS_DIR)/$(DESIGN)_ir_VSS.png

ir-map: $(RESULTS_DIR)/$(LAYOUT).def
	mkdir -p $(VIEWS_DIR)
	python3 scripts/ir_map.py $(SIGNOFF_DIR)/ir signoff/$(DESIGN).toml $(RESULTS_DIR)/$(LAYOUT).def $(VIEWS_DIR) $(DESIGN)
	for rail in VDD VSS; do cp $(SIGNOFF_DIR)/ir/$$rail.voltage.csv $(VIEWS_DIR)/$(DESIGN)_ir_$$rail.csv; done

# what the chip receives, in one folder; the IR map comes first, so that a missing sign-off run stops it early
HANDOFF_DIR := $(abspath $(BUILD_DIR))/handoff

.PHONY: handoff
handoff: final
	$(MAKE) --no-print-directory ir-map
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory check-views
	$(MAKE) --no-print-directory compare-lef
	$(MAKE) --no-print-directory POWER_STAGE=$(LAYOUT) check-power
	python3 scripts/gds_cells.py $(RESULTS_DIR)/$(LAYOUT).gds $(DESIGN) 8
	@for spef in $(VIEW_SPEFS); do \
	  test -s $$spef || { echo "handoff: no sign-off parasitics $$spef FAIL"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(RESULTS_DIR)/$(LAYOUT).odb $(HANDOFF_DIR)/$(DESIGN).odb
	cp $(RESULTS_DIR)/$(LAYOUT).gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc $(HANDOFF_DIR)/
	cp $(REPORTS_DIR)/check_power.rpt $(HANDOFF_DIR)/$(DESIGN)_power.rpt
	cp $(REPORTS_DIR)/check_views.rpt $(HANDOFF_DIR)/$(DESIGN)_views_check.rpt
	cp $(IR_MAP_FILES) $(HANDOFF_DIR)/
	cd $(HANDOFF_DIR) && sha256sum $$(ls | grep -v SHA256SUMS) > SHA256SUMS
	ls -l $(HANDOFF_DIR)

# this layout's abstract against release 1.6's, which its own tree writes: outline and every pin's shapes; a copy
# with one pin moved must fail
PREVIOUS_LEF := $(PREVIOUS_DIR)/$(DESIGN)/views/$(DESIGN).lef

$(PREVIOUS_LEF): $(PREVIOUS_LAYOUT)
	$(MAKE) --no-print-directory -C $(PREVIOUS_DIR)/source lef > $(PREVIOUS_DIR)/lef.log 2>&1 || \
	  { tail -20 $(PREVIOUS_DIR)/lef.log; exit 1; }

.PHONY: compare-lef
compare-lef: $(VIEW_LEF) $(PREVIOUS_LEF)
	python3 scripts/compare_lef.py $(PREVIOUS_LEF) $(VIEW_LEF) > $(REPORTS_DIR)/compare_lef.rpt || (cat $(REPORTS_DIR)/compare_lef.rpt; exit 1)
	cat $(REPORTS_DIR)/compare_lef.rpt
	mkdir -p $(RESULTS_DIR)/cases
	sed '0,/RECT  *\([0-9.]*\) /s//RECT  9\1 /' $(VIEW_LEF) > $(RESULTS_DIR)/cases/pin_moved.lef
	@if python3 scripts/compare_lef.py $(PREVIOUS_LEF) $(RESULTS_DIR)/cases/pin_moved.lef > $(REPORTS_DIR)/compare_lef_pin_moved.rpt; then \
	  echo "pin_moved: passed, but must fail"; exit 1; \
	fi
	@grep -h "FAIL" $(REPORTS_DIR)/compare_lef_pin_moved.rpt | $(call planted,pin_moved)
