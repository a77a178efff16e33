# BENCH SETTINGS
TB_BUILD ?= build/tb
TB_TOP := spe_tb
TB_BENCH := tb/spe_tb.sv
TB_MODELS = $(sort $(wildcard tb/models/*.v tb/models/*.sv))
TB_PERIOD_NS ?= 13.333
TB_THREADS ?= 2
TB_RUNS ?= workload latency onebin sizes_a sizes_b two_due reset_core reset_cfg backpressure tables config_change overrun
TB_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=

# Design files in the order of design.json, else the package first and the sky130 wrappers.
TB_RTL = $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),\
  rtl/spe_pkg.sv $(filter-out rtl/spe_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/sky130/*.sv)))
TB_SOURCES = $(TB_RTL) $(TB_MODELS) $(TB_BENCH)

# A run passes on exit code 0, no BENCH FAIL, and BENCH PASS as its last line, not counting
# FIGURE lines and the lines that Verilator prints behind $finish.
define tb_verdict
awk '/^BENCH FAIL/ { failed = 1 } !/^(- |FIGURE )/ && NF { last = $$0 } END { exit !(!failed && last == "BENCH PASS") }'
endef

.PHONY: bench bench-verilator bench-clean

# POPPY
TB_POPPY_DIR := $(TB_BUILD)/poppy

bench: $(TB_SOURCES)
	@mkdir -p $(TB_POPPY_DIR)
	@printf '%s\n' $(TB_SOURCES) > $(TB_POPPY_DIR)/files.f
	@failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_POPPY_DIR)/run.$$run.log; \
	  start=$$(date +%s%N); \
	  poppy sim -f $(TB_POPPY_DIR)/files.f --top $(TB_TOP) -Irtl $(TB_DEFINES) --timescale 1ns/1ps \
	    --threads 1 --build-threads $(TB_THREADS) --cache $(TB_POPPY_DIR)/cache \
	    +test=$$run +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$code -eq 0 ] && $(tb_verdict) $$log; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-14s %s  %6d ms  %s\n' $$run $$verdict $$seconds "$$(grep -m1 -E '^(BENCH FAIL|ERROR|FATAL|%Error|%Fatal)' $$log)"; \
	done; \
	echo "poppy: $$failed of $(words $(TB_RUNS)) runs failed"; \
	test $$failed -eq 0

# VERILATOR
TB_VERILATOR_DIR := $(TB_BUILD)/verilator
TB_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY \
  $(TB_DEFINES) -Irtl -j $(TB_THREADS)

$(TB_VERILATOR_DIR)/Vspe_tb: $(TB_SOURCES)
	@mkdir -p $(TB_VERILATOR_DIR)
	verilator $(TB_VERILATOR_FLAGS) --top-module $(TB_TOP) --Mdir $(TB_VERILATOR_DIR)/obj -o ../Vspe_tb \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(TB_SOURCES) > $(TB_VERILATOR_DIR)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(TB_VERILATOR_DIR)/build.log; exit 1; }

bench-verilator: $(TB_VERILATOR_DIR)/Vspe_tb
	@failed=0; total=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_VERILATOR_DIR)/run.$$run.log; \
	  $(TB_VERILATOR_DIR)/Vspe_tb +verilator+seed+1 +test=$$run +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  total=$$(awk -v sum=$$total -v add=$${cpu:-0} 'BEGIN { print sum + add }'); \
	  if [ $$code -eq 0 ] && $(tb_verdict) $$log; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-14s %s  %8s s  %s\n' $$run $$verdict "$${cpu:-?}" "$$(grep -m1 -E '^(BENCH FAIL|ERROR|FATAL|%Error|%Fatal)' $$log)"; \
	done; \
	echo "verilator: $$failed of $(words $(TB_RUNS)) runs failed, $$total s of run time"; \
	test $$failed -eq 0

bench-clean:
	rm -rf $(TB_POPPY_DIR) $(TB_VERILATOR_DIR)
