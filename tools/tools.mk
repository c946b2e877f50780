SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQ_TOOL ?= eqcheck
IMAGE_TOOL ?= openroad
LAYOUT_VIEWER ?= klayout

SYNTH_EFFORT ?= medium
SYNTH_VT ?= RVT LVT
DONT_USE_CELLS ?= DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

synth_cmd = $(SYNTH_TOOL) --run-record $(REPORTS_DIR)/synth.run.json $(TOOLS_DIR)/synth.tcl
pnr_cmd = $(PNR_TOOL) -no_init -no_splash -threads $(or $(2),$(THREADS)) -exit -log $(LOGS_DIR)/$(1).log $(FLOW_DIR)/$(1).tcl
views_cmd = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit -log $(LOGS_DIR)/views_$(1).log $(FLOW_DIR)/views.tcl
image_cmd = IMAGE_STAGE=$(1) QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -no_init -no_splash -threads $(THREADS) -exit \
            -log $(LOGS_DIR)/image_$(1).log $(FLOW_DIR)/image.tcl
check_cmd = CHECK_DEF=$(1) $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

EQ_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
          $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQ_IGNORED = TAPCELL_ASAP7_75t_R
export EQ_TOOL EQ_LIBS EQ_IGNORED

ref_cmd = $(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
          --findings $(REPORTS_DIR)/eqcheck_findings.txt -o $(RESULTS_DIR)/equivalence/ref/reference.v $(RTL_FILES)
counts_cmd = SYNTH_BY_MODULE=1 $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl
equivalence_cmd = $(TOOLS_DIR)/eqcheck.sh $(1) $(2)

# gds merge by the flow scripts' klayout helpers, with the lef paths counted from the def's folder
lyt_cmd = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
          --output $(RESULTS_DIR)/klayout.lyt --lef-files $(LEF_FILES) --reference-dir $(RESULTS_DIR)
gds_cmd = GDS_ALLOW_EMPTY='fakeregfile_.*' $(LAYOUT_VIEWER) -zz -rd design_name=$(DESIGN) \
          -rd in_def=$(RESULTS_DIR)/$(LAYOUT).def -rd in_files="$(GDS_FILES)" -rd seal_file= \
          -rd out_file=$(RESULTS_DIR)/$(LAYOUT).gds -rd tech_file=$(RESULTS_DIR)/klayout.lyt -rd layer_map= \
          -r $(FLOW_HOME)/util/def2stream.py

# static drop over the bump array's alignments: shard $(1) of $(2), or the summary with $(1) = summary
ir_cmd = IR_WORK=$(IR_DIR) IR_DEF=$(RESULTS_DIR)/$(LAYOUT).def IR_SUPPLY=0.7 IR_CELL_MW=$(IR_CELL_MW) IR_MACRO_MW=$(IR_MACRO_MW) \
  $(if $(filter summary,$(1)),IR_SUMMARY=1,IR_SHARD=$(1) IR_SHARDS=$(2)) $(IMAGE_TOOL) -no_init -no_splash -threads 1 -exit scripts/ir_alignment.tcl

# worst slack to every end of a layout stage, as its repair saw it ($(1) = cts or grt) or on sign-off's extraction ($(1) = signoff)
slacks_cmd = SLACK_STAGE=$(1) SLACK_DIR=$(2) SLACK_PARASITICS=$(ROUTED_SIGNOFF_DIR)/parasitics \
  $(PNR_TOOL) -no_init -no_splash -threads 2 -exit -log $(LOGS_DIR)/slacks_$(1).log scripts/stage_slacks.tcl

# slew and load limits at the outputs of the cells that the threshold recovery moved: stage $(1) (cts or grt,
# replayed from the database ahead of it, then final or eco on the cells of both), lists and reports in $(2)
limits_cmd = LIMITS_STAGE=$(1) LIMITS_DIR=$(2) LIMITS_PARASITICS=$(SIGNOFF_DIR)/parasitics \
  $(PNR_TOOL) -no_init -no_splash -threads 4 -exit -log $(2)/limits_$(1).log scripts/recovered_limits.tcl

# hold terms of input ports: database $(1), corner $(2), ports $(3), placement or global_routing parasitics $(4),
# func or flow mode $(5), reference picked with the wires or before them $(6)
terms_cmd = TERMS_DB=$(1) TERMS_CORNER=$(2) TERMS_PORTS='$(3)' TERMS_PARASITICS=$(4) TERMS_MODE=$(5) TERMS_REFERENCE=$(6) \
  $(PNR_TOOL) -no_init -no_splash -threads 2 -exit scripts/port_hold_terms.tcl

# registers and outputs whose logic differs between two synthesized netlists ($(1) the older, $(2) the newer)
change_cmd = $(TOOLS_DIR)/eqcheck_change.sh $(1) $(2) $(3)
