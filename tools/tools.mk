SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

# A missing tool stops the run before any step.
.PHONY: tools-check
tools-check:
	@for tool in signoff $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) $(SIM_TOOL) openroad verilator yosys; do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done

SKY130_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SKY130_SRAM_LIBS := $(foreach view,$(SRAM_VIEWS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(view).lib)
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBS := [$(subst $(space),$(comma)$(space),$(foreach lib,$(SKY130_LIB) $(SKY130_SRAM_LIBS),"$(lib)"))]

# SYNTHESIS
$(SYNTH_DIR)/spe.v: tools/synth.tcl $(RTL_SKY130) $(SDC_FILES)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_TOOL) tools/synth.tcl sky130hd $(SYNTH_DIR) $(SDC_FUNC) $(RTL_SKY130) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log

# The same synthesis with the units kept apart, for the cell counts by unit.
$(UNITS_DIR)/spe.v: tools/synth.tcl $(RTL_SKY130) $(SDC_FILES)
	mkdir -p $(UNITS_DIR)
	SYNTH_KEEP_UNITS=1 $(SYNTH_TOOL) tools/synth.tcl sky130hd $(UNITS_DIR) $(SDC_FUNC) $(RTL_SKY130) > $(UNITS_DIR)/synth.log 2>&1 \
	  || (tail -30 $(UNITS_DIR)/synth.log; exit 1)

$(IHP_DIR)/spe.v: tools/synth.tcl $(RTL_IHP) $(SDC_FILES)
	mkdir -p $(IHP_DIR)
	$(SYNTH_TOOL) tools/synth.tcl ihp-sg13g2 $(IHP_DIR) $(SDC_FUNC) $(RTL_IHP) > $(IHP_DIR)/synth.log 2>&1 \
	  || (tail -30 $(IHP_DIR)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(IHP_DIR)/synth.log

# PLACE AND ROUTE
$(FLOW_DIR)/2_floorplan.odb: $(SYNTH_DIR)/spe.v $(SRAM_LIBS) $(SRAM_LEFS) $(FLOOR_SCRIPTS) $(SDC_FILES)
	$(PNR_TOOL) -exit flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || (tail -30 $(FLOW_DIR)/floorplan.log; exit 1)
	grep -E '^outline:|^scan:|^macros:' $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/3_place.def: $(FLOW_DIR)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(PNR_TOOL) -exit flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || (tail -30 $(FLOW_DIR)/place.log; exit 1)
	sed -n '/^Design area/,$$p' $(FLOW_DIR)/place.log | grep -v '^wrote'

# EQUIVALENCE
# The checker refuses inputs in its own folder and paths through links, so it runs in the real build
# folder with its inputs one level below.
$(EQUIV_DIR)/passed: $(FLOW_DIR)/3_place.def tools/equiv.yaml $(RTL_SKY130)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top spe $(foreach lib,$(SKY130_LIB) $(SKY130_SRAM_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_SKY130) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || (tail -30 $(EQUIV_DIR)/ref.log; exit 1)
	cp $(FLOW_DIR)/3_place_equiv.v $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed 's|@LIBERTY_FILES@|$(EQUIV_LIBS)|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1 || (tail -20 eqcheck.out; exit 1)
	grep 'Verdict' $(EQUIV_DIR)/eqcheck.out
	touch $@

# FINAL NETLIST AGAINST THE PLACED ONE
# The default proof is strict, register by register, because the placed netlist already has the scan
# flops and lockup latches of the final one. Against a synthesized netlist give EQUIV_FINAL_MODE=replace,
# because the lockup latches have no partner there and the registers must be free.
EQUIV_FINAL_DIR ?= $(FLOW_DIR)/equiv_final
EQUIV_FINAL_GOLDEN ?= $(FLOW_DIR)/3_place_equiv.v
EQUIV_FINAL_NETLIST ?= $(FLOW_DIR)/7_eco.v
EQUIV_FINAL_MODE ?= strict

.PHONY: equiv-placed equiv-final
equiv-placed: $(EQUIV_DIR)/passed
equiv-final: $(EQUIV_FINAL_DIR)/passed
equiv: $(EQUIV_FINAL_DIR)/passed

$(FLOW_DIR)/3_place_equiv.v: $(FLOW_DIR)/3_place.def ;
$(FLOW_DIR)/7_eco.v: $(FLOW_DIR)/7_eco.def ;

# The tree builder copies clock gates (name_copy_N) and moves registers between the copies, which the
# checker accepts only with the gates read as enables. The scan outputs become plain wires in both copies.
$(EQUIV_FINAL_DIR)/passed: $(EQUIV_FINAL_GOLDEN) $(EQUIV_FINAL_NETLIST) tools/equiv_final.yaml
	rm -rf $(EQUIV_FINAL_DIR)
	mkdir -p $(EQUIV_FINAL_DIR)/in
	for pair in golden:$(EQUIV_FINAL_GOLDEN) net:$(EQUIV_FINAL_NETLIST); do \
	  copy=$(EQUIV_FINAL_DIR)/in/$${pair%%:*}.v; \
	  perl -0pe 's{^(module\s+spe\s*\()([^)]*)}{$$1 . join(",", grep { !/^\s*scan_out\s*\z/ } split(/,/, $$2))}me; \
	    s{^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out\s*;}{$${1}wire$$2 scan_out;}m' $${pair#*:} > $$copy || exit 1; \
	  ! grep -qE '^\s*output\b[^;]*\bscan_out\b' $$copy || { echo "equiv-final: scan_out is still an output of $$copy"; exit 1; }; \
	done
	sed -e 's|@LIBERTY_FILES@|$(EQUIV_LIBS)|' -e 's|@MODE@|$(EQUIV_FINAL_MODE)|' tools/equiv_final.yaml > $(EQUIV_FINAL_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_FINAL_DIR))" && timeout 1500 $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1 \
	  || (tail -20 eqcheck.out; exit 1)
	grep 'Verdict' $(EQUIV_FINAL_DIR)/eqcheck.out
	touch $@

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.def $(CTS_SCRIPTS) $(SDC_FILES)
	$(PNR_TOOL) -exit flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || (tail -30 $(FLOW_DIR)/cts.log; exit 1)
	grep -E '^tree:|^worst slack' $(FLOW_DIR)/cts.log

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/4_cts.odb $(ROUTE_SCRIPTS)
	$(PNR_TOOL) -exit flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || (tail -30 $(FLOW_DIR)/route.log; exit 1)
	grep -E 'GRT-9010|GRT-0012|^worst slack|Completing 100%' $(FLOW_DIR)/route.log | tail -8

$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/5_route.odb $(FINAL_SCRIPTS)
	$(PNR_TOOL) -exit flow/final.tcl > $(FLOW_DIR)/final.log 2>&1 || (tail -30 $(FLOW_DIR)/final.log; exit 1)
	grep -E '^final:|^worst slack|^Design area' $(FLOW_DIR)/final.log

$(FLOW_DIR)/7_1_balanced.odb: $(FLOW_DIR)/6_final.def $(ECO_SCRIPTS)
	$(PNR_TOOL) -exit flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 || (tail -30 $(FLOW_DIR)/eco.log; exit 1)
	grep -E '^eco: [^c]|^worst slack|^Design area' $(FLOW_DIR)/eco.log

$(FLOW_DIR)/7_eco.def: $(FLOW_DIR)/7_1_balanced.odb $(RECOVER_SCRIPTS)
	$(PNR_TOOL) -exit flow/recover.tcl > $(FLOW_DIR)/recover.log 2>&1 || (tail -30 $(FLOW_DIR)/recover.log; exit 1)
	grep -E '^recover:|^worst slack|^Design area' $(FLOW_DIR)/recover.log

# HAND-OFF VIEWS
# Netlist and abstract from the final database, then one session for each corner's timing view, after
# the parasitics and before the SDCs of the Makefile's hand-off section. Every view is checked at the end.
HANDOFF_DIR := build/handoff
HANDOFF_VIEWS := spe.gds spe.v spe.lef spe_max.spef spe_nom.spef spe_min.spef \
  spe_ss_100C_1v60.lib spe_tt_025C_1v80.lib spe_ff_n40C_1v95.lib \
  spe_func.sdc spe_shift.sdc ihp/spe.v ihp/spe_func.sdc
# The hand-off scripts read the final database as FLOW_OUT/7_eco.odb; HANDOFF_FLOW_OUT and HANDOFF_GDS
# point them at another layout, such as an ECO's.
HANDOFF_FLOW_OUT ?= $(FLOW_DIR)
HANDOFF_GDS ?= $(FLOW_DIR)/7_eco.gds

handoff: $(HANDOFF_GDS) flow/handoff.tcl flow/handoff_view.tcl
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	$(MAKE) --no-print-directory handoff-spef
	FLOW_OUT=$(HANDOFF_FLOW_OUT) HANDOFF_DIR=$(HANDOFF_DIR) $(PNR_TOOL) -exit flow/handoff.tcl > $(HANDOFF_DIR)/handoff.log 2>&1 \
	  || (tail -30 $(HANDOFF_DIR)/handoff.log; exit 1)
	for corner in $(HANDOFF_CORNERS); do \
	  FLOW_OUT=$(HANDOFF_FLOW_OUT) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner $(PNR_TOOL) -exit flow/handoff_view.tcl \
	    > $(HANDOFF_DIR)/view_$$corner.log 2>&1 || { tail -30 $(HANDOFF_DIR)/view_$$corner.log; exit 1; }; \
	done
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/spe.gds
	$(MAKE) --no-print-directory handoff-sdc
	for view in $(HANDOFF_VIEWS); do test -s $(HANDOFF_DIR)/$$view || { echo "handoff: no $$view"; exit 1; }; done
	$(MAKE) --no-print-directory handoff-check
