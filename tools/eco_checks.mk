# OWN CHECKS OF THE ADMISSION ECO
# The patched RTL against its synthesis, then the stage's netlist against that synthesis, so that a chain
# of proofs reaches the ECO's final netlist; the IHP reference of the patched RTL; and the own checks of
# tools/checks.mk on the ECO's layout with the patched sources. Included after the ECO's variables.
ECO_EQUIV_DIR := build/eco/equiv
ECO_IHP_DIR := build/eco/ihp
ECO_CHECKS_DIR := build/eco/checks

.PHONY: eco-equiv eco-equiv-synth eco-synth-ihp eco-own-checks

eco-synth-ihp: $(ECO_IHP_DIR)/spe.v
eco-equiv-synth: $(ECO_EQUIV_DIR)/passed
eco-equiv: $(ECO_EQUIV_DIR)/passed admission-equiv

$(ECO_IHP_DIR)/spe.v: tools/synth.tcl $(ECO_RTL_IHP) $(SDC_FILES)
	@test -f $(ECO_COPY)/design.json || { echo "eco-synth-ihp: no $(ECO_COPY)/design.json, run make eco-copy"; exit 1; }
	mkdir -p $(ECO_IHP_DIR)
	$(SYNTH_TOOL) tools/synth.tcl ihp-sg13g2 $(ECO_IHP_DIR) $(SDC_FUNC) $(ECO_RTL_IHP) > $(ECO_IHP_DIR)/synth.log 2>&1 \
	  || (tail -30 $(ECO_IHP_DIR)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(ECO_IHP_DIR)/synth.log

# The checker refuses inputs in its own folder and paths through links, so it runs in the real folder
# with its inputs one level below, as for the release.
$(ECO_EQUIV_DIR)/passed: $(ADMISSION_SYNTH_DIR)/spe.v tools/equiv.yaml $(ECO_RTL)
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top spe $(foreach lib,$(SKY130_LIB) $(SKY130_SRAM_LIBS),--lib $(lib)) \
	  --findings $(ECO_EQUIV_DIR)/in/findings.txt -o $(ECO_EQUIV_DIR)/in/ref.v $(ECO_RTL) > $(ECO_EQUIV_DIR)/ref.log 2>&1 \
	  || (tail -30 $(ECO_EQUIV_DIR)/ref.log; exit 1)
	cp $(ADMISSION_SYNTH_DIR)/spe.v $(ECO_EQUIV_DIR)/in/net.v
	cp -r $(ADMISSION_SYNTH_DIR)/stages $(ECO_EQUIV_DIR)/in/stages
	sed 's|@LIBERTY_FILES@|$(EQUIV_LIBS)|' tools/equiv.yaml > $(ECO_EQUIV_DIR)/job.yaml
	cd "$$(realpath $(ECO_EQUIV_DIR))" && timeout 1500 $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1 \
	  || (tail -20 eqcheck.out; exit 1)
	grep 'Verdict' $(ECO_EQUIV_DIR)/eqcheck.out
	touch $@

equiv: eco-equiv

# The own checks take the ECO's netlist, layout, sources, testbench and IHP netlist; the mutant proof
# runs on the patched RTL.
ECO_OWN_CHECKS := scan-check x-check ihp-check kit-check utilization-check mutant-proof eco-trace-compare eco-equiv

eco-own-checks: $(ECO_IHP_DIR)/spe.v
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(ECO_OWN_CHECKS)" CHECKS_DIR=$(ECO_CHECKS_DIR) \
	  CHECK_NETLIST=$(ADMISSION_DIR)/8_admission.v CHECK_DEF=$(ADMISSION_DEF) SCAN_REPORT=$(ADMISSION_DIR)/admission.log \
	  CHECK_SYNTH=$(ADMISSION_SYNTH_DIR)/spe.v CHECK_RTL="$(ECO_RTL)" CHECK_RTL_IHP="$(ECO_RTL_IHP)" \
	  CHECK_DESIGN=$(ECO_COPY)/design.json CHECK_BENCH=$(ECO_COPY)/tb/spe_tb.sv IHP_NETLIST=$(ECO_IHP_DIR)/spe.v \
	  MUTANT_PROOF_ROOT=$(ECO_COPY) MUTANT_PROOF_DIR=build/eco/mutant_proof
