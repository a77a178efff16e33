# OWN CHECKS
# CHECK_NETLIST and CHECK_DEF pick the layout stage; after routing give build/flow/6_final.v and .def.
CHECKS_DIR ?= build/checks
CHECK_NETLIST ?= $(FLOW_DIR)/3_place.v
CHECK_DEF ?= $(FLOW_DIR)/3_place.def
SCAN_REPORT ?= $(FLOW_DIR)/place.log
IHP_NETLIST ?= $(IHP_DIR)/spe.v
# The sources that the checks hold the netlists to; an ECO points them at its patched copy.
CHECK_RTL ?= $(RTL_SKY130)
CHECK_RTL_IHP ?= $(RTL_IHP)
CHECK_SYNTH ?= $(SYNTH_DIR)/spe.v
CHECK_DESIGN ?= design.json
CHECK_BENCH ?= tb/spe_tb.sv
CHECK_THREADS ?= 4
OWN_CHECKS := scan-check x-check ihp-check kit-check utilization-check

.PHONY: own-checks $(OWN_CHECKS) ihp-bench ihp-equiv

# Every check runs, so that one failure does not hide the others.
own-checks:
	@passed=0; failed=0; start=$$(date +%s); \
	for check in $(OWN_CHECKS); do \
	  check_start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); echo "own-checks: $$check passed in $$(($$(date +%s) - check_start)) s"; \
	  else \
	    failed=$$((failed + 1)); echo "own-checks: $$check FAILED after $$(($$(date +%s) - check_start)) s"; \
	  fi; \
	done; \
	echo "own-checks: $$(($$(date +%s) - start)) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# NETLIST SIMULATION
# Kit cell models without timing, and the SRAM models of tb/models. A layout netlist older than any RTL
# file is refused, because a check on a stale layout would pass for the wrong design.
SKY130_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SKY130_MODELS := $(SKY130_VERILOG)/primitives.v $(SKY130_VERILOG)/sky130_fd_sc_hd.v \
  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
NETLIST_SIM := poppy sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps --threads 1 \
  --build-threads $(CHECK_THREADS)

define require_fresh
test -f $(1) || { echo "$(2): no $(1)"; exit 1; }; \
newer=$$(find $(CHECK_RTL) -newer $(1) | head -1); \
test -z "$$newer" || { echo "$(2): $(1) is older than $$newer"; exit 1; }
endef

# SCAN SHIFT
# The chain lengths come from a trace of the netlist, which must agree with the stitch report.
SCAN_DIR := $(CHECKS_DIR)/scan

scan-check: scripts/scan_chains.py tb/netlist/spe_scan_tb.sv
	@$(call require_fresh,$(CHECK_NETLIST),scan-check)
	@rm -rf $(SCAN_DIR)/run && mkdir -p $(SCAN_DIR)/run
	python3 scripts/scan_chains.py $(CHECK_NETLIST) --liberty $(SKY130_LIB) \
	  $(if $(SCAN_REPORT),--report $(SCAN_REPORT)) --plusargs $(SCAN_DIR)/run/chains.f --order $(SCAN_DIR)/run/order.txt
	@printf '%s\n' $(SKY130_MODELS) $(CHECK_NETLIST) tb/netlist/spe_scan_tb.sv > $(SCAN_DIR)/run/files.f
	@timeout 900 $(NETLIST_SIM) -f $(SCAN_DIR)/run/files.f -f $(SCAN_DIR)/run/chains.f --top spe_scan_tb \
	  --cache $(SCAN_DIR)/run/cache > $(SCAN_DIR)/run/sim.log 2>&1; code=$$?; \
	rm -rf $(SCAN_DIR)/run/cache; \
	grep -E '^(chain|SCAN|FATAL|ERROR)' $(SCAN_DIR)/run/sim.log; \
	test $$code -eq 0 && grep -qx 'SCAN PASS' $(SCAN_DIR)/run/sim.log && ! grep -q 'SCAN FAIL' $(SCAN_DIR)/run/sim.log \
	  || { echo "scan-check: FAIL (exit $$code), see $(SCAN_DIR)/run/sim.log"; exit 1; }

# UNKNOWN CONTROL OUTPUTS
XCHECK_DIR := $(CHECKS_DIR)/xcheck

x-check: $(CHECK_SYNTH) tb/netlist/spe_xcheck_tb.sv
	@$(call require_fresh,$(CHECK_NETLIST),x-check)
	@failed=0; \
	for stage in synth:$(CHECK_SYNTH) layout:$(CHECK_NETLIST); do \
	  netlist=$${stage#*:}; \
	  run=$(XCHECK_DIR)/$${stage%%:*}; \
	  rm -rf $$run && mkdir -p $$run; \
	  printf '%s\n' $(SKY130_MODELS) $$netlist tb/netlist/spe_xcheck_tb.sv > $$run/files.f; \
	  timeout 900 $(NETLIST_SIM) -f $$run/files.f --top spe_xcheck_tb --cache $$run/cache \
	    > $$run/sim.log 2>&1; code=$$?; \
	  rm -rf $$run/cache; \
	  grep -E '^(XCHECK|FATAL|ERROR)' $$run/sim.log | sed "s|^|$$netlist: |"; \
	  if ! { test $$code -eq 0 && grep -qx 'XCHECK PASS' $$run/sim.log && ! grep -q 'XCHECK FAIL' $$run/sim.log; }; then \
	    echo "x-check: $$netlist FAILED (exit $$code), see $$run/sim.log"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# IHP REFERENCE
# The bench takes the kit's own cell and SRAM models, and its runs go four at a time.
IHP_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_LIBS := $(IHP_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(IHP_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(IHP_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
IHP_MODELS := $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
IHP_RUNS = $(subst +test=,,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["bench"]["plusargs"]))'))
IHP_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(CHECK_DESIGN)"))["clocks"][0]["period_ns"])')
IHP_BENCH_DIR := $(CHECKS_DIR)/ihp_bench
IHP_EQUIV_DIR := $(CHECKS_DIR)/ihp_equiv

ihp-check:
	@failed=0; \
	$(MAKE) --no-print-directory ihp-bench || failed=1; \
	$(MAKE) --no-print-directory ihp-equiv || failed=1; \
	test $$failed -eq 0

ihp-bench: $(IHP_NETLIST) $(CHECK_BENCH)
	@test -n "$(IHP_RUNS)" -a -n "$(IHP_PERIOD_NS)" || { echo "ihp-bench: no runs or clock in design.json"; exit 1; }
	@rm -rf $(IHP_BENCH_DIR)/run && mkdir -p $(IHP_BENCH_DIR)/run
	@printf '%s\n' $(IHP_MODELS) $(IHP_NETLIST) $(CHECK_BENCH) > $(IHP_BENCH_DIR)/run/files.f
	@echo $(IHP_RUNS) | tr ' ' '\n' | xargs -P $(CHECK_THREADS) -I RUN sh -c '\
	  start=$$(date +%s); \
	  timeout 900 poppy sim -f $(IHP_BENCH_DIR)/run/files.f --top spe_tb -DFUNCTIONAL -nospecify --timescale 1ns/1ps \
	    --threads 1 --build-threads 1 --cache $(IHP_BENCH_DIR)/run/RUN.cache +test=RUN +period_ns=$(IHP_PERIOD_NS) \
	    > $(IHP_BENCH_DIR)/run/RUN.log 2>&1; code=$$?; \
	  rm -rf $(IHP_BENCH_DIR)/run/RUN.cache; \
	  if [ $$code -eq 0 ] && grep -qx "BENCH PASS" $(IHP_BENCH_DIR)/run/RUN.log \
	      && ! grep -q "^BENCH FAIL" $(IHP_BENCH_DIR)/run/RUN.log; then verdict=PASS; else verdict=FAIL; fi; \
	  printf "%-14s %s  %4d s  %s\n" RUN $$verdict $$(($$(date +%s) - start)) \
	    "$$(grep -m1 -E "^(BENCH FAIL|FATAL|ERROR)" $(IHP_BENCH_DIR)/run/RUN.log)"; \
	  echo $$verdict > $(IHP_BENCH_DIR)/run/RUN.verdict'
	@passed=$$(cat $(IHP_BENCH_DIR)/run/*.verdict 2>/dev/null | grep -c PASS); \
	echo "ihp-bench: $$passed of $(words $(IHP_RUNS)) runs passed"; \
	test $$passed -eq $(words $(IHP_RUNS))

# The checker refuses inputs in its own folder and paths through links, so it runs in the real folder
# with the inputs one level below. Exit 0 alone passes; 2 is no answer within the budget.
ihp-equiv: $(IHP_NETLIST) $(CHECK_RTL_IHP)
	@rm -rf $(IHP_EQUIV_DIR) && mkdir -p $(IHP_EQUIV_DIR)/in
	@test -d $(dir $(IHP_NETLIST))stages || { echo "ihp-equiv: no synthesis stages beside $(IHP_NETLIST)"; exit 1; }
	$(SYNTH_TOOL) ref --top spe $(foreach lib,$(IHP_LIBS),--lib $(lib)) --findings $(IHP_EQUIV_DIR)/in/findings.txt \
	  -o $(IHP_EQUIV_DIR)/in/ref.v $(CHECK_RTL_IHP) > $(IHP_EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(IHP_EQUIV_DIR)/ref.log; exit 1)
	@cp $(IHP_NETLIST) $(IHP_EQUIV_DIR)/in/net.v
	@cp -r $(dir $(IHP_NETLIST))stages $(IHP_EQUIV_DIR)/in/stages
	@{ \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'spe'"; \
	  echo "verilog_design2_top: 'spe'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(IHP_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'cfg_clk']"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(CHECK_THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(IHP_EQUIV_DIR)/job.yaml
	@(cd "$$(realpath $(IHP_EQUIV_DIR))" && timeout 1500 $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1); code=$$?; \
	grep -h 'Verdict' $(IHP_EQUIV_DIR)/eqcheck.out || echo "ihp-equiv: no verdict in $(IHP_EQUIV_DIR)/eqcheck.out"; \
	test $$code -eq 0 || { echo "ihp-equiv: FAIL (exit $$code)"; exit 1; }

# KIT WRAPPERS
kit-check:
	bash scripts/check_kit_wrappers.sh

# UTILIZATION
utilization-check:
	@$(call require_fresh,$(CHECK_DEF),utilization-check)
	@mkdir -p $(CHECKS_DIR)
	@UTIL_DEF=$(CHECK_DEF) timeout 300 openroad -exit -no_init scripts/check_utilization.tcl > $(CHECKS_DIR)/utilization.log 2>&1; \
	code=$$?; grep -E '^utilization:|^\[ERROR' $(CHECKS_DIR)/utilization.log; \
	test $$code -eq 0 && grep -qx 'utilization: PASS' $(CHECKS_DIR)/utilization.log
