SIM_TOOL ?= poppy
CHECK_THREADS := 3
CHECK_TIMEOUT := 1800
CHECKS_DIR ?= $(abspath $(BUILD_DIR))/checks

# the kit has behavioural models of its RVT cells only: a run-time copy serves the other flavours under their own names
KIT_CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
MACRO_MODELS := rtl/models/gsu_sim_pkg.sv rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv

cell_models_cmd = mkdir -p $(dir $(CELL_MODELS)) && \
  for flavour in R L SL; do sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(KIT_CELL_MODELS); done > $(CELL_MODELS)

# four-state runs from X; netlists with the cell models and no specify paths
sim_cmd = timeout $(CHECK_TIMEOUT) $(SIM_TOOL) sim --threads $(CHECK_THREADS) --timescale 1ns/1ps -nospecify \
  -v $(CELL_MODELS) $(MACRO_MODELS)

# every run of the bench list, one thread each: source folder $(1), work folder $(2)
BENCH_RUN_JOBS := 12
BENCH_RUN_TIMEOUT := 300
bench_runs_cmd = python3 scripts/check_bench_runs.py $(1) $(2) \
  "$(SIM_TOOL) sim --threads 1 --timescale 1ns/1ps -nospecify -v $(CELL_MODELS)" $(BENCH_RUN_JOBS) $(BENCH_RUN_TIMEOUT)

# scan shift: chain lengths from folder $(1), netlist $(2)
scan_shift_cmd = $(sim_cmd) +incdir+$(1) $(2) tests/scan/scan_shift_tb.sv --top scan_shift_tb

# reset from X with idle inputs: label $(1), rtl files or netlist $(2)
four_state_cmd = $(sim_cmd) $(2) tests/four_state/four_state_tb.sv --top four_state_tb +label=$(1)

# clock insertion delay: mode $(1), constraints $(2), database $(3), limit $(4) ps
insertion_cmd = SIGNOFF_MODE=$(1) CHECK_MODE=$(1) CHECK_SDC=$(2) CHECK_DB=$(3) INSERTION_LIMIT_PS=$(4) CHECK_WORK=$(CHECKS_DIR)/insertion \
  timeout $(CHECK_TIMEOUT) $(PNR_TOOL) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_insertion_delay.tcl

# views in an integration top: role $(1) (block or top), corner $(2), work folder $(3), abstract $(4), timing model $(5);
# the block is timed in the functional mode, in which the models are written
views_check_cmd = SIGNOFF_MODE=func CHECK_ROLE=$(1) CHECK_CORNER=$(2) CHECK_WORK=$(3) CHECK_LEF=$(4) CHECK_LIB=$(5) \
  CHECK_DB=$(RESULTS_DIR)/$(LAYOUT).odb CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN)_$(if $(filter slow,$(2)),ss,ff).spef TOP_SDC_FILE=tests/views/integration_top.sdc \
  timeout $(CHECK_TIMEOUT) $(PNR_TOOL) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_views.tcl

# reference arrivals and Liberty insertion: corner $(1), hand-off constraints $(2), view suffix $(3)
arrivals_cmd = ARRIVAL_CORNER=$(1) ARRIVAL_SDC=$(2) ARRIVAL_DB=$(RESULTS_DIR)/$(LAYOUT).odb ARRIVAL_SPEF=$(VIEWS_DIR)/$(DESIGN)_$(3).spef \
  ARRIVAL_LIB=$(VIEWS_DIR)/$(DESIGN)_$(3).lib timeout $(CHECK_TIMEOUT) $(PNR_TOOL) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/reference_arrivals.tcl

# testbench run with every clock gate watched: rtl files $(1), plusargs $(2)
gates_cmd = $(sim_cmd) $(1) $(BENCH_FILES) tb/gsu_gate_watch.sv --top gsu_tb $(2) +watch_gates
