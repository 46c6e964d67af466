# Tools of the flow
# Synthesis is gatesyn, layout laypnr (under OpenROAD-flow-scripts),
# simulation Poppy and equivalence eqcheck. Nothing outside tools/ names them.

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
POPPY ?= poppy

# Timer of the layout's own timing sessions
LAYOUT_TIMER ?= $(LAYPNR)

SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= medium
SYNTH_MARGIN ?= 20
LAYOUT_THREADS ?= 4
PLACE_THREADS ?= 8

# Synthesize one level
# $(call synthesize,TOP,OUT_DIR,SDC,FILES,PARAMETERS)
define synthesize
	mkdir -p $(2)
	@echo "synthesis of $(1) $(5) into $(2)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_SDC_DIRS="/opt/signoff" \
	SYNTH_FILES="$(4)" SYNTH_PARAMETERS="$(5)" SYNTH_LIBS="$(SLOW_LIB_FILES)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_MARGIN=$(SYNTH_MARGIN) \
	/usr/bin/time -f "%e s, %M kB" -o $(2)/runtime.txt $(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; false)
	@grep -E "FLOW-040|PROOF-001" $(2)/synth.log
endef

# Run stages of the layout flow on one level
# $(call layout,CONFIG,BUILD_DIR,THREADS,TARGETS)
define layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/$(1) BUILD_DIR=$(CURDIR)/$(BUILD) \
	  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(3) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  WORK_HOME=$(CURDIR)/$(2) RESULTS_DIR=$(CURDIR)/$(2)/results LOG_DIR=$(CURDIR)/$(2)/logs \
	  REPORTS_DIR=$(CURDIR)/$(2)/reports OBJECTS_DIR=$(CURDIR)/$(2)/objects \
	  $(4)
endef

# Run a script of layout commands in the flow's setting of one level
# $(call layout_script,CONFIG,BUILD_DIR,SCRIPT,LOG)
define layout_script
	$(call layout,$(1),$(2),$(LAYOUT_THREADS),run RUN_SCRIPT=$(CURDIR)/$(3) RUN_LOG_NAME_STEM=$(4))
endef

# Write a database as DEF
# $(call write_def,ODB,DEF)
define write_def
	LAYOUT_DB=$(1) LAYOUT_DEF=$(2) $(LAYPNR) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) \
	  flow/common/write_def.tcl > $(2).log 2>&1 || (tail -20 $(2).log; false)
endef

# Write the netlist of a database, and a copy without scan outputs
# $(call write_netlist,ODB,NETLIST,NETLIST_FOR_EQUIVALENCE)
define write_netlist
	mkdir -p $(dir $(3))
	LAYOUT_DB=$(1) NETLIST=$(2) NETLIST_FOR_EQUIVALENCE=$(3) $(LAYPNR) -exit -no_init -no_splash \
	  -threads $(LAYOUT_THREADS) flow/common/write_netlist.tcl > $(2).log 2>&1 || (tail -20 $(2).log; false)
endef

# Write the checker's job for a netlist against the RTL, scan held off and
# scan outputs dropped
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one folder below.
# $(call equivalence_job,TOP,FOLDER,RTL_FILES,NETLIST,STAGES)
define equivalence_job
	rm -rf $(2) && mkdir -p $(2)/in
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SLOW_LIB_FILES)) --remove-port scan_out \
	  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1 || (tail -20 $(2)/ref.log; false)
	cp $(4) $(2)/in/netlist.v
	cp -r $(5) $(2)/in/stages
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(1)" "verilog_design2_top: $(1)" \
	  "liberty_files: [$(shell echo $(SLOW_LIB_FILES) | sed 's/ /, /g')]" \
	  "mode: replace" "golden_x: dont_care" "coarse_cells: true" "clock: [clk]" \
	  "constants: {scan_en: 0, test_mode: 0}" "ignored_cells: [TAPCELL_ASAP7_75t_R]" \
	  "hints: [in/stages]" "threads: $(LAYOUT_THREADS)" "budget_wall_s: 1200" \
	  "report_json: report.json" "log_file: eqcheck.log" > $(2)/job.yaml
endef

# Prove a netlist equal to the RTL
# $(call equivalence,TOP,FOLDER,RTL_FILES,NETLIST,STAGES)
define equivalence
	$(call equivalence_job,$(1),$(2),$(3),$(4),$(5))
	cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -3 run.log; exit $$status
endef

# List the registers whose next state differs between a netlist and the RTL
# The RTL is read as synthesized, whose own proof (PROOF-001) holds it equal
# to the RTL, so that registers pair by name and each difference is one
# register's next state or one output. Only the answer "not equivalent"
# with the whole list passes; "equivalent", no answer or a list cut short
# fails the step.
# $(call equivalence_differences,TOP,FOLDER,RTL_FILES,SYNTHESIZED,NETLIST,CLOCKS,LIST)
define equivalence_differences
	rm -rf $(2) && mkdir -p $(2)/in
	grep -q "PROOF-001.*proved" $(dir $(4))synth.log || (echo "no proof of synthesis in $(dir $(4))synth.log"; false)
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SLOW_LIB_FILES)) \
	  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1 || (tail -20 $(2)/ref.log; false)
	cp $(4) $(2)/in/synthesized.v
	cp $(5) $(2)/in/netlist.v
	printf '%s\n' "input_paths:" "  - ['in/synthesized.v', 'in/ref.v.boxes']" "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(1)" "verilog_design2_top: $(1)" \
	  "liberty_files: [$(shell echo $(SLOW_LIB_FILES) | sed 's/ /, /g')]" \
	  "registers: paired" "clock: [$(shell echo $(6) | sed 's/ /, /g')]" "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" "ignored_cells: [TAPCELL_ASAP7_75t_R]" \
	  "threads: $(LAYOUT_THREADS)" "budget_wall_s: 1200" "max_reported_differences: 256" \
	  "report_json: report.json" "log_file: eqcheck.log" > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -1 run.log; test $$status = 1 || (echo "equivalence: exit $$status where 1 (not equivalent) was expected"; false)
	python3 tools/equivalence_differences.py $(2)/report.json --output $(7)
endef

# Run a bench in four states from unknown start values
# The simulator exits non-zero on an error or a failed assertion.
# $(call four_state,TOP,FILES,LOG)
define four_state
	mkdir -p $(dir $(3))
	$(POPPY) sim $(2) --top $(1) --seed 1 > $(3) 2>&1 || (tail -20 $(3); false)
	grep -q "XCHECK PASS" $(3) || (tail -20 $(3); false)
	tail -3 $(3)
endef

# Threads of the clock tree, routing and finish, and of a sign-off run
ROUTE_THREADS ?= 8
SIGNOFF_THREADS ?= 8

# Run a plain layout script, its settings given as variables
# $(call layout_run,SCRIPT,LOG,VARIABLES)
define layout_run
	$(3) $(LAYPNR) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) $(1) > $(2) 2>&1 || (tail -20 $(2); false)
endef
