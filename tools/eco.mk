# FUNCTIONAL ECO: ADMISSION ESTIMATE
# The patched copy of the sources comes from make eco-copy, and its design.json names the files from
# the project's root. ADMISSION_COPY and ADMISSION_DIR may point at another copy and another folder,
# so that the stage can be tried on a change of its own. The release's netlist and routed database
# are read, never made, here.
ADMISSION_COPY ?= build/eco/admission
ADMISSION_DIR ?= build/eco/flow
ADMISSION_SYNTH_DIR := $(ADMISSION_DIR)/synth
ADMISSION_DIFF_DIR := $(ADMISSION_DIR)/diff
ADMISSION_START_DB ?= $(FLOW_DIR)/7_eco.odb
ADMISSION_START_SPEF ?= $(FLOW_DIR)/7_eco.spef
ADMISSION_CLOCK_SPEF ?= $(FLOW_DIR)/7_eco_max.spef
ADMISSION_RTL = $(shell test -f $(ADMISSION_COPY)/design.json && \
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ADMISSION_COPY)/design.json)
ADMISSION_LIBS := $(SKY130_LIB) $(SKY130_SRAM_LIBS)
ADMISSION_SCRIPTS := flow/config.tcl flow/checks.tcl flow/load.tcl flow/clock_cells.tcl flow/admission.tcl flow/admission_checks.tcl
# The router's own commands of the stage (estimates on the extraction rules, effort, its loop of repair
# on extracted wires) are hooks that flow/admission.tcl calls by name.
ADMISSION_HOOKS := tools/admission_hooks.tcl
ADMISSION_DEF := $(ADMISSION_DIR)/8_admission.def

.PHONY: eco-synth eco-diff admission admission-gds admission-equiv

eco-synth: $(ADMISSION_SYNTH_DIR)/spe.v
eco-diff: $(ADMISSION_DIFF_DIR)/patch.tcl
admission: $(ADMISSION_DEF)
admission-gds: $(ADMISSION_DIR)/8_admission.gds

# SYNTHESIS OF THE PATCHED RTL
# The release's script and constraints, on the patched copy, with the settings of tools/eco_synth.tcl:
# operators built as in the release's synthesis (its choices file), and a margin on the paths to the
# scheduler's estimate and check registers.
ADMISSION_SYNTH_TCL ?= tools/eco_synth.tcl
$(ADMISSION_SYNTH_DIR)/spe.v: tools/synth.tcl $(ADMISSION_SYNTH_TCL) $(SYNTH_DIR)/spe.v $(ADMISSION_RTL) $(SDC_FILES)
	@test -f $(ADMISSION_COPY)/design.json || { echo "eco-synth: no $(ADMISSION_COPY)/design.json, run make eco-copy"; exit 1; }
	mkdir -p $(ADMISSION_SYNTH_DIR)
	SYNTH_EXTRA_TCL=$(ADMISSION_SYNTH_TCL) $(SYNTH_TOOL) tools/synth.tcl sky130hd $(ADMISSION_SYNTH_DIR) $(SDC_FUNC) $(ADMISSION_RTL) > $(ADMISSION_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -30 $(ADMISSION_SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]|FLOW-063|SEQ-011' $(ADMISSION_SYNTH_DIR)/synth.log

# CHANGED REGISTERS
# Both netlists are cut at every register and macro into compare points (data and enable of each
# register, each macro input, each output), with register outputs and ports as free inputs, and the
# equivalence checker names the points that differ. Exit 1 is a list of differences, which can stop
# short and leave the other points undecided, so the check runs again without the points found until
# it passes (exit 0) on all that remain; 2 and above are no answer. The cones of the changed registers
# then become the patch.
$(ADMISSION_DIFF_DIR)/patch.tcl: $(ADMISSION_SYNTH_DIR)/spe.v scripts/eco_patch.py scripts/scan_chains.py tools/eco_points.py
	@test -f $(SYNTH_DIR)/spe.v || { echo "eco-diff: no release netlist $(SYNTH_DIR)/spe.v"; exit 1; }
	rm -rf $(ADMISSION_DIFF_DIR)
	mkdir -p $(ADMISSION_DIFF_DIR)/in
	@{ \
	  echo "input_paths: ['in/release.v', 'in/patched.v']"; \
	  echo "verilog_design1_top: 'spe_cut'"; \
	  echo "verilog_design2_top: 'spe_cut'"; \
	  echo "liberty_files: ['$(SKY130_LIB)']"; \
	  echo "registers: paired"; \
	  echo "max_reported_differences: 100000"; \
	  echo "threads: $(CHECK_THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(ADMISSION_DIFF_DIR)/job.yaml
	@: > $(ADMISSION_DIFF_DIR)/differences.txt; \
	for round in 1 2 3 4 5 6 7 8; do \
	  python3 scripts/eco_patch.py cut --release $(SYNTH_DIR)/spe.v --patched $(ADMISSION_SYNTH_DIR)/spe.v \
	    $(foreach lib,$(ADMISSION_LIBS),--liberty $(lib)) --out $(ADMISSION_DIFF_DIR)/in/release.v $(ADMISSION_DIFF_DIR)/in/patched.v \
	    --names $(ADMISSION_DIFF_DIR)/points.txt --skip $(ADMISSION_DIFF_DIR)/differences.txt || exit 1; \
	  (cd "$$(realpath $(ADMISSION_DIFF_DIR))" && timeout 1200 $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1); code=$$?; \
	  grep -h 'Verdict' $(ADMISSION_DIFF_DIR)/eqcheck.out || echo "eco-diff: no verdict in $(ADMISSION_DIFF_DIR)/eqcheck.out"; \
	  test $$code -le 1 || { echo "eco-diff: no answer (exit $$code)"; exit 1; }; \
	  python3 tools/eco_points.py --partial $(ADMISSION_DIFF_DIR)/report.json $$code >> $(ADMISSION_DIFF_DIR)/differences.txt || exit 1; \
	  test $$code -eq 0 && break; \
	done; \
	test $$code -eq 0 || { echo "eco-diff: points still differ after $$round rounds"; exit 1; }
	python3 scripts/eco_patch.py plan --release $(SYNTH_DIR)/spe.v --patched $(ADMISSION_SYNTH_DIR)/spe.v \
	  $(foreach lib,$(ADMISSION_LIBS),--liberty $(lib)) --names $(ADMISSION_DIFF_DIR)/points.txt \
	  --differences $(ADMISSION_DIFF_DIR)/differences.txt --out $@ --changed $(ADMISSION_DIFF_DIR)/changed.txt

# LAYOUT STAGE
$(ADMISSION_DEF): $(ADMISSION_DIFF_DIR)/patch.tcl $(ADMISSION_SCRIPTS) $(ADMISSION_HOOKS) $(SDC_FILES)
	@test -f $(ADMISSION_START_DB) -a -f $(ADMISSION_START_SPEF) -a -f $(ADMISSION_CLOCK_SPEF) \
	  || { echo "admission: no $(ADMISSION_START_DB), $(ADMISSION_START_SPEF) or $(ADMISSION_CLOCK_SPEF)"; exit 1; }
	mkdir -p $(ADMISSION_DIR)
	FLOW_OUT=$(ADMISSION_DIR) ADMISSION_START=$(ADMISSION_START_DB) ADMISSION_SPEF=$(ADMISSION_START_SPEF) \
	  ADMISSION_CLOCK_SPEF=$(ADMISSION_CLOCK_SPEF) \
	  ADMISSION_PATCH=$(ADMISSION_DIFF_DIR)/patch.tcl ADMISSION_HOOKS=$(ADMISSION_HOOKS) $(PNR_TOOL) -exit flow/admission.tcl > $(ADMISSION_DIR)/admission.log 2>&1 \
	  || (tail -30 $(ADMISSION_DIR)/admission.log; exit 1)
	grep -E '^admission: [0-9]|^admission: (release|edit|repaired|extracted|new cells)|^scan: [0-9]' $(ADMISSION_DIR)/admission.log

# FINAL NETLIST AGAINST THE PATCHED SYNTHESIS
# The same cut into compare points, with the scan outputs left out and the test controls held at 0.
# Only exit 0 passes.
ADMISSION_EQUIV_DIR := $(ADMISSION_DIR)/equiv
admission-equiv: scripts/eco_patch.py
	@test -f $(ADMISSION_DIR)/8_admission.v -a -f $(ADMISSION_SYNTH_DIR)/spe.v || { echo "admission-equiv: no stage netlist"; exit 1; }
	rm -rf $(ADMISSION_EQUIV_DIR)
	mkdir -p $(ADMISSION_EQUIV_DIR)/in
	for k in 0 1 2 3 4 5 6 7; do echo "p_scan_out_$${k}_"; done > $(ADMISSION_EQUIV_DIR)/skip.txt
	python3 scripts/eco_patch.py cut --release $(ADMISSION_SYNTH_DIR)/spe.v --patched $(ADMISSION_DIR)/8_admission.v \
	  $(foreach lib,$(ADMISSION_LIBS),--liberty $(lib)) --out $(ADMISSION_EQUIV_DIR)/in/release.v $(ADMISSION_EQUIV_DIR)/in/patched.v \
	  --names $(ADMISSION_EQUIV_DIR)/points.txt --skip $(ADMISSION_EQUIV_DIR)/skip.txt
	@{ \
	  echo "input_paths: ['in/release.v', 'in/patched.v']"; \
	  echo "verilog_design1_top: 'spe_cut'"; \
	  echo "verilog_design2_top: 'spe_cut'"; \
	  echo "liberty_files: ['$(SKY130_LIB)']"; \
	  echo "registers: paired"; \
	  echo "constants: {p_scan_en: 0, p_test_mode: 0}"; \
	  echo "threads: $(CHECK_THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(ADMISSION_EQUIV_DIR)/job.yaml
	@(cd "$$(realpath $(ADMISSION_EQUIV_DIR))" && timeout 1200 $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1); code=$$?; \
	grep -h 'Verdict' $(ADMISSION_EQUIV_DIR)/eqcheck.out || echo "admission-equiv: no verdict"; \
	test $$code -eq 0 || { echo "admission-equiv: FAIL (exit $$code)"; exit 1; }

# GDS
$(ADMISSION_DIR)/klayout.lyt: $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	mkdir -p $(ADMISSION_DIR)
	sed 's|<lef-files>merged.lef</lef-files>|$(foreach lef,$(LEF_FILES),<lef-files>$(lef)</lef-files>)|' $< > $@
	test $$(grep -o '<lef-files>/' $@ | wc -l) -eq 4

$(ADMISSION_DIR)/8_admission.gds: $(ADMISSION_DEF) $(ADMISSION_DIR)/klayout.lyt
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=spe -rd in_def=$< -rd tech_file=$(ADMISSION_DIR)/klayout.lyt \
	  -rd layer_map= -rd seal_file= -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ADMISSION_DIR)/gds.log 2>&1 || (tail -20 $(ADMISSION_DIR)/gds.log; rm -f $@; exit 1)
	! grep -iE 'error|cannot|not found' $(ADMISSION_DIR)/gds.log
