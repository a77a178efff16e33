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
CTS_SCRIPTS := flow/config.tcl flow/checks.tcl flow/load.tcl flow/clock_cells.tcl flow/cts.tcl
ROUTE_SCRIPTS := flow/config.tcl flow/checks.tcl flow/load.tcl flow/route.tcl
FINAL_SCRIPTS := flow/config.tcl flow/checks.tcl flow/load.tcl flow/final.tcl
ECO_SCRIPTS := flow/config.tcl flow/checks.tcl flow/load.tcl flow/clock_cells.tcl flow/eco.tcl scripts/extract_max.tcl
RECOVER_SCRIPTS := flow/config.tcl flow/checks.tcl flow/load.tcl flow/recover.tcl

# The outline is frozen at RTL freeze, as core width and height in um: 45% utilization of the cells and
# macros at synthesis, 1.4 wide to 1 high. An empty value sizes the core from synthesis again.
CORE_SIZE ?= 2896.62 2069.92

export FLOW_OUT := $(FLOW_DIR)
export FLOW_NETLIST := $(SYNTH_DIR)/spe.v
export FLOW_SDC := $(SDC_FUNC)
export FLOW_LIB_DIR := $(LIB_DIR)
export FLOW_CORE_SIZE := $(CORE_SIZE)

SRAM_VIEWS := sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C
SRAM_LIBS := $(foreach view,$(SRAM_VIEWS),$(LIB_DIR)/$(view).lib)
SRAM_NAMES := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEFS := $(foreach name,$(SRAM_NAMES),$(LIB_DIR)/$(name).lef)

.PHONY: all synth synth-ihp counts floorplan place cts eco route equiv early check clock-check clock-loads image congestion sources
.PHONY: design function signoff signoff-quick handoff ci clean paths clock-map mutant-proof
all: place equiv synth-ihp

# HAND-OFF OF RELEASE 1.4
# The views come from the admission ECO's layout. The hand-off scripts of release 1.3 read the final
# database as FLOW_OUT/7_eco.odb, so the ECO's database is linked under that name in a folder of its own.
HANDOFF_FLOW_OUT := build/eco/handoff_db
HANDOFF_GDS := build/eco/flow/8_admission.gds
HANDOFF_DEF := build/eco/flow/8_admission.def
HANDOFF_IHP_NETLIST := build/eco/ihp/spe.v

include tools/tools.mk
-include tools/sim.mk
-include tools/checks.mk
include tools/eco.mk

synth: $(SYNTH_DIR)/spe.v
synth-ihp: $(IHP_DIR)/spe.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.def
cts: $(FLOW_DIR)/4_cts.odb
eco: $(FLOW_DIR)/7_eco.def
route: $(FLOW_DIR)/7_eco.gds $(FLOW_DIR)/7_eco_max.spef
equiv: $(EQUIV_DIR)/passed

# RUN-TIME SRAM VIEWS
# Copies without the 0.04 ns slew limit of the address and mask pins, which no cell meets at ss.
$(LIB_DIR)/%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%.lib
	mkdir -p $(LIB_DIR)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# The kit's SRAM LEFs give their input pins no gate area, so the router would see no antenna rule on
# the nets into them. The copies give each input the area of a small gate, and those nets get repaired.
$(LIB_DIR)/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef
	mkdir -p $(LIB_DIR)
	sed '/DIRECTION INPUT *;/a\    ANTENNAGATEAREA 0.06 ;' $< > $@
	test $$(grep -c ANTENNAGATEAREA $@) -gt 0

# CELL COUNTS
counts: runs/cell_counts.rst
runs/cell_counts.rst: $(UNITS_DIR)/spe.v $(SYNTH_DIR)/spe.v scripts/count_cells.py
	python3 scripts/count_cells.py $(UNITS_DIR)/spe.v $(SYNTH_DIR)/spe.v > $@

# CHECKS OF THE PLACED DESIGN
early: $(FLOW_DIR)/3_place.def
	signoff run signoff/spe.toml --early $<

check: $(FLOW_DIR)/3_place.def
	openroad -exit -no_init scripts/check_floorplan.tcl

# CLOCK INSERTION AND SKEW
# Port registers and SRAM clock pins of each clock, at every sign-off corner; CLOCK_DEF=build/flow/4_cts.def
# measures the tree before routing.
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_DEF ?= $(FLOW_DIR)/7_eco.def
clock-check: $(CLOCK_DEF)
	mkdir -p $(FLOW_DIR)/clocks
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_DEF=$(CLOCK_DEF) CLOCK_REPORT=$(FLOW_DIR)/clocks/$$corner.rpt \
	    openroad -exit -no_init scripts/clock_check.tcl > $(FLOW_DIR)/clocks/$$corner.log 2>&1 || failed=1; \
	  grep -E '^clocks:|^Error' $(FLOW_DIR)/clocks/$$corner.log; \
	done; test $$failed -eq 0

# CLOCK LOADS
# On the sign-off's parasitics at ss, for the start of the ECO and for its layout: the routed load and
# slew of the three stages that the tree builder's last check listed over their bound, and every pin of
# the clock nets against the clock path limit, which the sign-off's timer does not hold clock pins to.
# A pin over the limit, a missing file or a failed run fails.
CLOCK_LOADS_STAGES := clock_trunk_clk_1 clock_tree_clk_free_quarter_3_copy_6_copy_1 clock_tree_clk_free_feed_0_copy_4_copy_1
CLOCK_LOADS_RUNS := start:$(FLOW_DIR)/7_eco.def:build/signoff/full eco:$(ADMISSION_DEF):build/signoff/eco

clock-loads:
	@status=0; for job in $(CLOCK_LOADS_RUNS); do \
	  name=$${job%%:*}; rest=$${job#*:}; def=$${rest%%:*}; run=$${rest#*:}; \
	  spef=$$run/parasitics/ss_100C_1v60.spef; log=build/signoff/clock_loads_$$name.log; \
	  test -f $$spef -a -f $$def || { echo "clock-loads: no $$spef or $$def"; exit 1; }; \
	  LOADS_ALL_NETS=1 LOADS_DEF=$$def LOADS_SPEF=$$spef LOADS_CTS_LOG=$(FLOW_DIR)/cts.log \
	    LOADS_STAGES="$(CLOCK_LOADS_STAGES)" openroad -exit -no_init scripts/clock_stage_loads.tcl > $$log 2>&1 \
	    || status=1; \
	  echo "clock-loads: $$name ($$def)"; \
	  grep -q '^clock nets: ' $$log || { tail -5 $$log; status=1; }; \
	  sed -n '/^stage /,$$p' $$log | grep -v '^\[WARNING'; \
	done; test $$status -eq 0

# PARASITICS OF THE START OF THE ECO
# As the sign-off extracts them at ss; the ECO stage places its new clock loads on them.
$(FLOW_DIR)/7_eco_max.spef: $(FLOW_DIR)/7_eco.def scripts/extract_max.tcl flow/config.tcl
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ EXTRACT_THREADS=8 openroad -exit -no_init scripts/extract_max.tcl > $(FLOW_DIR)/extract_max.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/extract_max.log; rm -f $@; exit 1)

# GDS
# KLayout finds the LEF files through the technology file, so a copy names them by their full paths.
CELL_GDS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
LEF_FILES := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(abspath $(SRAM_LEFS))

$(FLOW_DIR)/klayout.lyt: $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(SRAM_LEFS)
	sed 's|<lef-files>merged.lef</lef-files>|$(foreach lef,$(LEF_FILES),<lef-files>$(lef)</lef-files>)|' $< > $@
	test $$(grep -o '<lef-files>/' $@ | wc -l) -eq 4

$(FLOW_DIR)/7_eco.gds: $(FLOW_DIR)/7_eco.def $(FLOW_DIR)/klayout.lyt
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=spe -rd in_def=$< -rd tech_file=$(FLOW_DIR)/klayout.lyt \
	  -rd layer_map= -rd seal_file= -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/gds.log; rm -f $@; exit 1)
	! grep -iE 'error|cannot|not found' $(FLOW_DIR)/gds.log

# IR FEED POINTS
# Both ends of every met5 strap, for the sign-off configuration; made again when the outline changes.
sources: signoff/spe_sources.toml
signoff/spe_sources.toml: $(FLOW_DIR)/3_place.def scripts/power_sources.tcl
	SOURCES_DEF=$< SOURCES_OUT=$@ openroad -exit -no_init scripts/power_sources.tcl

# LAYOUT PICTURE
# OpenROAD draws standard cells only from about 2 um a pixel, so the picture is drawn there and scaled down.
# The picture is of release 1.5, the admission ECO's layout, with the cells that it added marked.
image: doc/layout.png
doc/layout.png: build/eco/flow/8_admission.def $(FLOW_DIR)/7_eco.def flow/image.tcl scripts/eco_map.py
	IMAGE_DEF=$< IMAGE_FILE=build/eco/flow/layout_full.png IMAGE_RESOLUTION=2 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/image.tcl
	python3 scripts/eco_map.py $(FLOW_DIR)/7_eco.def $< $$(identify -format '%w %h' build/eco/flow/layout_full.png) 2 \
	  build/eco/flow/layout_marks.mvg
	cp build/eco/flow/layout_full.png build/eco/flow/layout_marked.png
	rm -f build/eco/flow/layout_marks_part_*
	tail -n +2 build/eco/flow/layout_marks.mvg | split -l 500 - build/eco/flow/layout_marks_part_
	for part in build/eco/flow/layout_marks_part_*; do \
	  convert build/eco/flow/layout_marked.png -draw "$$(head -1 build/eco/flow/layout_marks.mvg; cat $$part)" \
	    build/eco/flow/layout_marked.png || exit 1; \
	done
	convert build/eco/flow/layout_marked.png -resize 900x -colors 64 $@

# CONGESTION MAP
# The overflowing global routing tiles of the routed run, drawn over the die and macro outlines.
congestion: doc/congestion.png
doc/congestion.png: $(FLOW_DIR)/congestion.rpt $(FLOW_DIR)/7_eco.def scripts/congestion_map.py
	python3 scripts/congestion_map.py $(FLOW_DIR)/7_eco.def $(FLOW_DIR)/congestion.rpt $(FLOW_DIR)/congestion.mvg
	convert -size 900x650 xc:white -draw "$$(cat $(FLOW_DIR)/congestion.mvg)" -colors 32 $@

# WORST PATHS
# The ten worst setup ends at ss and hold ends at ff of each clock, on sign-off's parasitics of the
# whole run, for the run records. For the ECO: PATHS_DEF=build/eco/flow/8_admission.def,
# PATHS_SPEF_DIR=build/signoff/eco/parasitics, PATHS_OUT=build/eco/flow, and
# PATHS_CHANGED=build/eco/flow/diff/changed.txt for the worst ends among the changed registers.
PATHS_SPEF_DIR ?= build/signoff/full/parasitics
PATHS_DEF ?= $(FLOW_DIR)/7_eco.def
PATHS_OUT ?= $(FLOW_DIR)
paths:
	@for check in setup:ss_100C_1v60 hold:ff_n40C_1v95; do \
	  PATHS_KIND=$${check%%:*} PATHS_CORNER=$${check#*:} PATHS_DEF=$(PATHS_DEF) $(if $(PATHS_CHANGED),PATHS_CHANGED=$(PATHS_CHANGED)) \
	    PATHS_SPEF=$(PATHS_SPEF_DIR)/$${check#*:}.spef \
	    openroad -exit -no_init scripts/worst_paths.tcl > $(PATHS_OUT)/paths_$${check%%:*}.rpt 2>&1 \
	    || { tail -5 $(PATHS_OUT)/paths_$${check%%:*}.rpt; exit 1; }; \
	  echo "paths: $(PATHS_OUT)/paths_$${check%%:*}.rpt"; \
	done

# CLOCK TREE MAP
# The trunk, the root and the levels above the leaf buffers of the routed run, as straight links from
# each cell to its loads, over the die and macro outlines.
clock-map: doc/clock_tree.png
doc/clock_tree.png: $(FLOW_DIR)/7_eco.def scripts/clock_map.py scripts/congestion_map.py
	cd scripts && python3 clock_map.py ../$(FLOW_DIR)/7_eco.def ../$(FLOW_DIR)/clock_map.mvg
	convert -size 900x650 xc:white -draw "$$(cat $(FLOW_DIR)/clock_map.mvg)" -colors 32 $@

# SIGN-OFF OF FUNCTION
design:
	signoff run signoff/spe.toml --only lock,design

function:
	signoff run signoff/spe.toml --only lock,design,bench,mutants,coverage

# MUTANT PROOF
# The sign-off command's proof leaves general mutants 11 and 12 undecided; this own proof shows that
# they change no port, and that its checks refute seven wrong claims (scripts/mutant_proof/run.py).
MUTANT_PROOF_DIR := build/mutant_proof
OWN_CHECKS += mutant-proof

MUTANT_PROOF_ROOT ?=

mutant-proof:
	python3 scripts/mutant_proof/run.py --controls --out $(abspath $(MUTANT_PROOF_DIR)) $(if $(MUTANT_PROOF_ROOT),--root $(MUTANT_PROOF_ROOT))

# SIGN-OFF OF THE LAYOUT
# Release 1.4 is the admission ECO on the layout of release 1.3. Both layouts are built; the two
# sign-off runs (six threads each) and the project's own checks on the ECO's layout (three) go side by
# side, then the clock script runs on the ECO's layout. Every step runs even if one before it fails.
# SIGNOFF_FLAGS=--record writes the ECO's figures to runs/signoff.csv (the start's were recorded by its
# own release, and two runs must not write the file at once), and --release applies the release bars.
# The command refuses the two together (a release compares its figures with the record), so a release
# is a run with --record and then, with the record committed, a run with --release.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= 6
signoff: route
	$(MAKE) --no-print-directory eco-copy
	$(MAKE) --no-print-directory admission admission-gds
	@status=0; mkdir -p build/signoff; \
	signoff run signoff/spe.toml -j $(SIGNOFF_THREADS) $(filter-out --record,$(SIGNOFF_FLAGS)) --out build/signoff/full \
	  > build/signoff/full.log 2>&1 & start=$$!; \
	signoff run signoff/spe_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/eco \
	  > build/signoff/eco.log 2>&1 & eco=$$!; \
	$(MAKE) --no-print-directory eco-own-checks CHECK_THREADS=3 > build/signoff/own_checks.log 2>&1 & own=$$!; \
	wait $$start || status=1; \
	wait $$eco || status=1; \
	wait $$own || status=1; \
	grep -vE '^ +(pass|note)' build/signoff/full.log; \
	grep -vE '^ +(pass|note)' build/signoff/eco.log; \
	grep -E '^own-checks|passed, .* failed' build/signoff/own_checks.log; \
	$(MAKE) --no-print-directory clock-check CLOCK_DEF=$(ADMISSION_DEF) || status=1; \
	$(MAKE) --no-print-directory clock-loads || status=1; \
	test $$status -eq 0

# Slack, limits and clocks only, for comparing layouts.
signoff-quick: route
	signoff run signoff/spe.toml -j 8 --only slack,electrical,clocks --out build/signoff/quick

# The ECO's layout alone.
eco-signoff-quick:
	$(MAKE) --no-print-directory eco-copy
	$(MAKE) --no-print-directory admission admission-gds
	signoff run signoff/spe_eco.toml -j 8 --only slack,electrical,clocks,frozen --out build/signoff/eco_quick

# HAND-OFF
# The router writes the netlist and the abstract, then the timing view of each sign-off corner in a
# session of its own; the parasitics come from the routed DEF as sign-off extracts them, and the SDCs
# from the project's constraints on the hand-off netlist. Every view is then read back and checked as
# the chip will read it.
HANDOFF_RELEASE := 1.5.2
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_THREADS ?= 4
HANDOFF_CHECK_DIR = $(HANDOFF_DIR)/checks
HANDOFF_SDCS = sky130hd:$(HANDOFF_DIR)/spe.v:$(HANDOFF_DIR)/spe_func.sdc \
  sky130hd:$(HANDOFF_DIR)/spe.v:$(HANDOFF_DIR)/spe_shift.sdc \
  ihp-sg13g2:$(HANDOFF_DIR)/ihp/spe.v:$(HANDOFF_DIR)/ihp/spe_func.sdc
HANDOFF_CHECKS := handoff-sdc-check handoff-model-check handoff-lef-check
export HANDOFF_RELEASE HANDOFF_THREADS

.PHONY: handoff-spef handoff-sdc handoff-check $(HANDOFF_CHECKS)

handoff: $(HANDOFF_FLOW_OUT)/7_eco.odb

$(HANDOFF_FLOW_OUT)/7_eco.odb: $(HANDOFF_DEF)
	mkdir -p $(HANDOFF_FLOW_OUT)
	ln -sfn $(abspath $(HANDOFF_DEF:.def=.odb)) $@

handoff-spef: scripts/extract_handoff_spef.tcl
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_DIR=$(HANDOFF_DIR) openroad -exit -no_init scripts/extract_handoff_spef.tcl \
	  > $(HANDOFF_DIR)/spef.log 2>&1 || (tail -20 $(HANDOFF_DIR)/spef.log; exit 1)
	for rc in max nom min; do test -s $(HANDOFF_DIR)/spe_$$rc.spef || { echo "handoff: no spe_$$rc.spef"; exit 1; }; done

# The IHP reference netlist has no layout, so it is read at the slow corner with ideal clocks.
handoff-sdc: $(HANDOFF_IHP_NETLIST) scripts/write_handoff_sdc.tcl $(SDC_FILES)
	mkdir -p $(HANDOFF_DIR)/ihp
	cp $(HANDOFF_IHP_NETLIST) $(HANDOFF_DIR)/ihp/spe.v
	@failed=0; \
	for job in sky130hd:$(HANDOFF_DIR):$(SDC_FUNC) sky130hd:$(HANDOFF_DIR):$(SDC_SHIFT) ihp-sg13g2:$(HANDOFF_DIR)/ihp:$(SDC_FUNC); do \
	  kit=$${job%%:*}; rest=$${job#*:}; dir=$${rest%%:*}; sdc=$${rest#*:}; \
	  out=$$dir/$$(basename $$sdc); \
	  HANDOFF_KIT=$$kit HANDOFF_NETLIST=$$dir/spe.v HANDOFF_SOURCE_SDC=$$sdc HANDOFF_OUT=$$out HANDOFF_SPEF_DIR=$(HANDOFF_DIR) \
	    openroad -exit -no_init scripts/write_handoff_sdc.tcl > $$out.log 2>&1 \
	    || { tail -5 $$out.log; failed=1; }; \
	  grep '^handoff sdc' $$out.log; \
	done; \
	test $$failed -eq 0

# Every check runs, so that one failure does not hide the others.
handoff-check:
	@passed=0; failed=0; \
	for check in $(HANDOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); echo "handoff-check: $$check passed"; \
	  else \
	    failed=$$((failed + 1)); echo "handoff-check: $$check FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

handoff-sdc-check: scripts/check_handoff_sdc.tcl
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@failed=0; \
	for job in $(HANDOFF_SDCS); do \
	  kit=$${job%%:*}; rest=$${job#*:}; netlist=$${rest%%:*}; sdc=$${rest#*:}; \
	  name=$$kit-$$(basename $$sdc .sdc); \
	  CHECK_KIT=$$kit CHECK_NETLIST=$$netlist CHECK_SDC=$$sdc CHECK_REPORT=$(HANDOFF_CHECK_DIR)/$$name.rpt \
	    timeout 600 sta -no_init -exit scripts/check_handoff_sdc.tcl > $(HANDOFF_CHECK_DIR)/$$name.log 2>&1 || failed=1; \
	  grep '^sdc check' $(HANDOFF_CHECK_DIR)/$$name.log || { echo "sdc check: no verdict for $$sdc"; failed=1; }; \
	done; \
	test $$failed -eq 0

# Each view against the routed block at its own corner, one corner a session on both sides.
handoff-model-check: scripts/compare_timing_model.tcl
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  for side in block model; do \
	    log=$(HANDOFF_CHECK_DIR)/model_$${corner}_$$side.log; \
	    COMPARE_CORNER=$$corner COMPARE_SIDE=$$side COMPARE_DIR=$(HANDOFF_DIR) \
	      COMPARE_RESULTS=$(HANDOFF_CHECK_DIR)/model_$${corner}_block.txt \
	      timeout 600 sta -no_init -exit scripts/compare_timing_model.tcl > $$log 2>&1 || break; \
	  done; \
	  sed -n '/^arc /,$$p' $$log; \
	  grep '^Error' $$log; \
	  grep -qx "compare: $$corner passed" $$log || failed=1; \
	done; \
	test $$failed -eq 0

handoff-lef-check: scripts/check_abstract.py
	python3 scripts/check_abstract.py $(HANDOFF_DIR)/spe.lef $(HANDOFF_DEF) --release $(HANDOFF_RELEASE)

# ADMISSION ECO
# Release 1.4 is release 1.3 with a functional ECO. Its RTL, testbench, case and model changes are patches
# in eco/admission, applied to a copy under the build folder; the layout change is a stage on the routed
# database of release 1.3.
ECO_NAME := admission
ECO_COPY := build/eco/$(ECO_NAME)
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_SOURCES := $(shell find rtl tb tests model -type f) design.json
ECO_RTL := $(addprefix $(ECO_COPY)/,$(RTL_SKY130))
ECO_RTL_IHP := $(addprefix $(ECO_COPY)/,$(RTL_IHP))

.PHONY: eco-copy eco-function eco-trace-compare eco-schedule eco-realtime clock-offsets
eco-copy: $(ECO_COPY)/design.json

# The new cases come from the patched case generator and are not committed.
ECO_CASES := steady_k1 steady_k2 steady_k4 heavy level_r2 ceiling_r2 window_r2 first_r2 finish_r2 onebin_64 grant_reset \
  slack_reset realtime onebin_512 fourbin_64 ahead_128 free_r1

$(ECO_COPY)/design.json: $(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_copy.py
	python3 scripts/eco_copy.py eco/$(ECO_NAME) $(ECO_COPY)
	cd $(ECO_COPY) && python3 tests/cases/generate.py --only $(ECO_CASES)

eco-function: eco-copy
	signoff run signoff/spe_eco.toml --only lock,design,bench --out build/signoff/eco_function

# TRACE STREAMS WITH TRACE_READY HIGH
# The locked testbench runs on the RTL of release 1.3 and on the patched RTL. In every run that keeps
# trace_ready high, each trace word must leave in the same cycle; runs with backpressure are listed.
eco-trace-compare: eco-copy
	python3 scripts/eco_trace_compare.py --before design.json --after $(ECO_COPY)/design.json --bench tb/spe_tb.sv \
	  --monitor eco/$(ECO_NAME)/trace_monitor.sv --models $(TB_MODELS) --out build/eco/trace_compare --threads 4

# SCHEDULE MODEL WITH BACKPRESSURE
# The patched schedule model writes its results with trace_ready patterns (doc/schedule_backpressure.rst).
# It exits 1 while some run does not repeat within its limit, and the document names those runs.
eco-schedule: eco-copy
	python3 $(ECO_COPY)/model/schedule_model.py --processes 4 --backpressure doc/schedule_backpressure.rst

# CLOCK OFFSETS
# The worst slack of the register paths between clk and cfg_clk at each corner, on the sign-off's
# parasitics of the ECO's layout: how far the cfg_clk edge may stray from the clk edge at the pins.
clock-offsets:
	@for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  OFFSET_CORNER=$$corner OFFSET_DEF=build/eco/flow/8_admission.def OFFSET_SPEF=build/signoff/eco/parasitics/$$corner.spef \
	    openroad -exit -no_init scripts/clock_offsets.tcl > build/eco/offsets_$$corner.log 2>&1 \
	    || { tail -5 build/eco/offsets_$$corner.log; exit 1; }; \
	  grep '^offsets' build/eco/offsets_$$corner.log; \
	done

# REAL-TIME SETTINGS
# The patched testbench's measuring run, in Verilator, over every size and bins per point at 50% overlap
# and the reset phases, and over 500 settings drawn with any overlap and phases. It exits 1 on a run that
# fails; a setting that drops frames is listed, not failed.
ECO_BENCH_DIR := build/eco/bench
ECO_BENCH_SOURCES = $(shell test -f $(ECO_COPY)/design.json && \
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_COPY)/design.json)

$(ECO_BENCH_DIR)/Vspe_tb: $(ECO_COPY)/design.json
	@mkdir -p $(ECO_BENCH_DIR)
	verilator $(TB_VERILATOR_FLAGS) --top-module $(TB_TOP) --Mdir $(ECO_BENCH_DIR)/obj -o ../Vspe_tb \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(ECO_BENCH_SOURCES) $(TB_MODELS) $(ECO_COPY)/tb/spe_tb.sv \
	  > $(ECO_BENCH_DIR)/build.log 2>&1 || { grep -m5 '%Error' $(ECO_BENCH_DIR)/build.log; exit 1; }

eco-realtime: $(ECO_BENCH_DIR)/Vspe_tb
	python3 scripts/realtime_sweep.py --bench $(ECO_BENCH_DIR)/Vspe_tb --threads 8 --random 500 \
	  --out build/eco/realtime.txt

include tools/eco_checks.mk

# CONTINUOUS INTEGRATION
# Every step runs, so that one failure does not hide the others; the last line counts them.
CI_STEPS := function place equiv-placed early check synth-ihp eco-function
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
