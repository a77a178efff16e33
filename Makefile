# SOURCES
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_SKY130 := $(DESIGN_FILES)
RTL_IHP := $(subst rtl/sky130/,rtl/ihp/,$(DESIGN_FILES))
SDC_FUNC := constraints/spe_func.sdc
SDC_SHIFT := constraints/spe_shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/spe_environment.sdc

# BUILD FOLDERS
FLOW_DIR := build/flow
SYNTH_DIR := $(FLOW_DIR)/synth
IHP_DIR := $(FLOW_DIR)/ihp
UNITS_DIR := $(FLOW_DIR)/units
LIB_DIR := $(FLOW_DIR)/lib
EQUIV_DIR := $(FLOW_DIR)/equiv

# LAYOUT STAGES
FLOOR_SCRIPTS := flow/config.tcl flow/checks.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/config.tcl flow/checks.tcl flow/place.tcl flow/scan_stitch.tcl flow/report_place.tcl

# The outline, once frozen, is given here as core width and height in um; empty sizes it from synthesis.
CORE_SIZE ?=

export FLOW_OUT := $(FLOW_DIR)
export FLOW_NETLIST := $(SYNTH_DIR)/spe.v
export FLOW_SDC := $(SDC_FUNC)
export FLOW_LIB_DIR := $(LIB_DIR)
export FLOW_CORE_SIZE := $(CORE_SIZE)

SRAM_VIEWS := sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C
SRAM_LIBS := $(foreach view,$(SRAM_VIEWS),$(LIB_DIR)/$(view).lib)

.PHONY: all synth synth-ihp counts floorplan place equiv early check image sources design function ci clean
all: place equiv synth-ihp

include tools/tools.mk
-include tools/sim.mk

synth: $(SYNTH_DIR)/spe.v
synth-ihp: $(IHP_DIR)/spe.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.def
equiv: $(EQUIV_DIR)/passed

# RUN-TIME SRAM VIEWS
# Copies without the 0.04 ns slew limit of the address and mask pins, which no cell meets at ss.
$(LIB_DIR)/%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%.lib
	mkdir -p $(LIB_DIR)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# CELL COUNTS
counts: runs/cell_counts.rst
runs/cell_counts.rst: $(UNITS_DIR)/spe.v $(SYNTH_DIR)/spe.v scripts/count_cells.py
	python3 scripts/count_cells.py $(UNITS_DIR)/spe.v $(SYNTH_DIR)/spe.v > $@

# CHECKS OF THE PLACED DESIGN
early: $(FLOW_DIR)/3_place.def
	signoff run signoff/spe.toml --early $<

check: $(FLOW_DIR)/3_place.def
	openroad -exit -no_init scripts/check_floorplan.tcl

# IR FEED POINTS
# Both ends of every met5 strap, for the sign-off configuration; made again when the outline changes.
sources: signoff/spe_sources.toml
signoff/spe_sources.toml: $(FLOW_DIR)/3_place.def scripts/power_sources.tcl
	SOURCES_DEF=$< SOURCES_OUT=$@ openroad -exit -no_init scripts/power_sources.tcl

# LAYOUT PICTURE
# OpenROAD draws standard cells only from about 2 um a pixel, so the picture is drawn there and scaled down.
image: doc/layout.png
doc/layout.png: $(FLOW_DIR)/3_place.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_FILE=$(FLOW_DIR)/layout_full.png IMAGE_RESOLUTION=2 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/image.tcl
	convert $(FLOW_DIR)/layout_full.png -resize 900x -colors 64 $@

# SIGN-OFF OF FUNCTION
design:
	signoff run signoff/spe.toml --only lock,design

function:
	signoff run signoff/spe.toml --only lock,design,bench,mutants

# CONTINUOUS INTEGRATION
# Every step runs, so that one failure does not hide the others; the last line counts them.
CI_STEPS := function place equiv early check synth-ihp
ci:
	@passed=0; failed=0; start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  step_start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed in $$(($$(date +%s) - step_start)) s"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED after $$(($$(date +%s) - step_start)) s"; \
	  fi; \
	done; \
	echo "ci: $$(($$(date +%s) - start)) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(FLOW_DIR)
