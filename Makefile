# siov_engine physical flow

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
# The recorded sign-off run used 10 threads for the flow and 12 for the sign-off command
NUM_CORES ?= 10
BUILD ?= build/flow

PROJECT_DIR := $(CURDIR)
WORK_HOME := $(PROJECT_DIR)/$(BUILD)
GRADE_DIR := $(WORK_HOME)/grade
STAMPS := $(WORK_HOME)/stamps
RESULTS := $(WORK_HOME)/results/asap7/siov_engine/base
include flow/libraries.mk

design_list = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['$(1)']))")
VERILOG_FILES ?= $(call design_list,files)
VERILOG_INCLUDE_DIRS ?= $(call design_list,inc)

# The platform sets DONT_USE_CELLS and appends its ungraded SS views to LIB_FILES after the design
# configuration is read, so both go on the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	GRADE_DIR=$(GRADE_DIR) \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(VERILOG_FILES))" \
	VERILOG_INCLUDE_DIRS="$(abspath $(VERILOG_INCLUDE_DIRS))" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	LIB_FILES="$(GRADED_LIBS)"

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_CORES)

.PHONY: ci function early grade synth floorplan place cts route final picture scan-shift test-scan-shift clock-report test-clock-report clock-wires-doc signoff check-floorplan check-grade check-slvt fourstate \
	test-grade test-check-floorplan test-check-slvt test-trunk-types test-trunk-guides FORCE

# Checks of every landing
ci:
	scripts/ci.sh

function: grade eco1-source
	signoff run signoff/siov_engine_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff-function

grade: $(GRADE_DIR)/grade.log
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# Stage inputs by content
STAGE_INPUTS_grade = flow/grade_liberty.py flow/libraries.mk $(KIT_SLOW_LIBS) $(MACRO_LIBS)
STAGE_INPUTS_synth = flow/config.mk flow/libraries.mk flow/synth.mk constraints/siov_engine.sdc \
	$(VERILOG_FILES) "VERILOG_FILES=$(VERILOG_FILES)" "DONT_USE_CELLS=$(DONT_USE_CELLS)"
STAGE_INPUTS_floorplan = flow/floorplan.mk flow/core_size.tcl flow/pins.tcl \
	flow/macros.tcl flow/scan_swap.tcl flow/pdn.tcl
STAGE_INPUTS_place = flow/place.mk flow/pending_clusters.tcl flow/global_place_post.tcl flow/scan_stitch.tcl flow/scan_trace.tcl \
	flow/spare_cells.tcl flow/place_post.tcl
STAGE_INPUTS_cts = flow/cts.mk flow/cts_pre.tcl flow/clock_tree.tcl flow/scan_trace.tcl flow/scan_restitch.tcl flow/cts_post.tcl
STAGE_INPUTS_route = flow/route.mk flow/route_pre.tcl flow/clock_trunks.tcl flow/global_route_post.tcl \
	flow/trunk_guides.tcl flow/held_nets.tcl flow/trunk_route.tcl flow/trunk_hold.tcl flow/trunk_release.tcl
STAGE_INPUTS_final = flow/route.mk flow/final_pre.tcl

$(STAMPS)/%.sum: FORCE
	@$(PYTHON) flow/stamp.py $@ $(STAGE_INPUTS_$*)

# Grade
$(GRADE_DIR)/grade.log: $(STAMPS)/grade.sum
	mkdir -p $(GRADE_DIR)
	$(PYTHON) flow/grade_liberty.py grade --out $(GRADE_DIR) $(KIT_SLOW_LIBS) $(MACRO_LIBS) | tee $@.tmp
	mv $@.tmp $@

# Synthesis
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum $(GRADE_DIR)/grade.log
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan

# Placement
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(ORFS) do-place

# Constraints and taps on the placed database
early: $(RESULTS)/3_place.odb
	signoff run signoff/siov_engine.toml --early $(RESULTS)/3_place.odb --out build/signoff-early

# Clock tree
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	$(ORFS) do-cts

# Global and detailed routing
$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sum
	$(ORFS) do-route

# Final report and GDS
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final.sum
	$(ORFS) do-finish do-gds

# Slew, capacitance and hold repair of the routed block, with only the changed nets rerouted
ECO_RESULTS = $(WORK_HOME)/results/asap7/siov_engine/eco
ECO_LOGS = $(WORK_HOME)/logs/asap7/siov_engine/eco
STAGE_INPUTS_eco = flow/eco.tcl flow/held_nets.tcl flow/final_pre.tcl constraints/siov_engine.sdc

.PHONY: eco test-eco-unrouted
eco: $(ECO_RESULTS)/6_final.gds

ECO_LIBRARIES = ECO_SLOW_LIBS="$(GRADED_LIBS)" ECO_FAST_LIBS="$(KIT_FAST_LIBS) $(MACRO_LIBS)" \
	ECO_DONT_USE="$(DONT_USE_CELLS)"

# Repair twice. The second round reads the extraction of the first round's new routes, whose detours can
# raise a net over the slew limit (pending word 22's enable in eco35e).
$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.gds $(STAMPS)/eco.sum
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	ECO_INPUT=$(RESULTS)/6_final.odb ECO_OUTPUT=$(ECO_RESULTS)/6_1_round1.odb $(ECO_LIBRARIES) \
		ECO_ROUTE_DRC=$(WORK_HOME)/reports/asap7/siov_engine/base/5_route_drc.rpt \
		$(OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/6_0_eco_round1.log
	ECO_INPUT=$(ECO_RESULTS)/6_1_round1.odb ECO_OUTPUT=$@ $(ECO_LIBRARIES) \
		$(OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/6_0_eco.log

# Finishing step of the repair on a bad input: a routed block with one net's wire removed
test-eco-unrouted: $(RESULTS)/6_final.gds
	mkdir -p $(WORK_HOME)/test-eco
	ECO_CASE_INPUT=$(RESULTS)/6_final.odb ECO_CASE_OUTPUT=$(WORK_HOME)/test-eco/unrouted.odb \
		$(OPENROAD) tests/cases/eco/unrouted_net.tcl
	! ECO_FINISH=$(WORK_HOME)/test-eco/unrouted.odb ECO_OUTPUT=$(WORK_HOME)/test-eco/finished.odb \
		$(OPENROAD) flow/eco.tcl 2>&1 | tee $(WORK_HOME)/test-eco/unrouted.log
	grep -q "^eco: FAIL 1 nets left unrouted" $(WORK_HOME)/test-eco/unrouted.log

# The final report reads 6_1_fill.odb and .sdc of its variant, and nothing copies the constraints on.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/siov_engine_scan_chains.tsv $(RESULTS)/siov_engine_scan_chains_cts.tsv $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# The final report writes each database beside its GDS, so that a target can start from either
$(RESULTS)/6_final.odb: $(RESULTS)/6_final.gds ;
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.gds ;

# Layout picture of the latest stage, for runs/ and the README
PICTURE_STAGE ?= 3_place

picture: $(RESULTS)/$(PICTURE_STAGE).odb
	mkdir -p $(WORK_HOME)/picture
	openroad -python -exit -no_splash scripts/layout_picture.py $< $(WORK_HOME)/picture/$(PICTURE_STAGE).png

# Scan shift through every chain, in placement order up to the clock tree and in leaf order after it
SCAN_NETLIST ?= $(RESULTS)/3_place.odb
SCAN_CHAIN_FILE ?= $(RESULTS)/siov_engine_scan_chains.tsv

scan-shift: $(SCAN_NETLIST)
	SCAN_CHAIN_FILE=$(SCAN_CHAIN_FILE) scripts/scan_shift.sh $(SCAN_NETLIST)

test-scan-shift: $(RESULTS)/3_place.odb
	! SCAN_CHAIN_FILE=$(RESULTS)/siov_engine_scan_chains.tsv scripts/scan_shift.sh $(RESULTS)/3_place.odb tests/cases/scan/drop_flop.tcl | tee $(WORK_HOME)/test-scan-shift.log
	grep -q "^scan_check: chain  3 .*FAIL" $(WORK_HOME)/test-scan-shift.log
	grep -q "^SCAN FAIL 1 of 16 chains" $(WORK_HOME)/test-scan-shift.log

# Clock insertion delay and skew at every corner, and clock wires by layer, on the routed block
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?= $(RESULTS)/6_final.spef
CLOCK_LIBS_slow = $(GRADED_LIBS)
CLOCK_LIBS_typical = $(call kit_libs,TT) $(MACRO_LIBS)
CLOCK_LIBS_fast = $(KIT_FAST_LIBS) $(MACRO_LIBS)
CLOCK_REPORT = CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) $(OPENROAD) scripts/clock_report.tcl

clock-report: $(CLOCK_ODB)
	mkdir -p $(WORK_HOME)/clock
	status=0; \
	$(foreach corner,slow typical fast,\
		CLOCK_CORNER=$(corner) CLOCK_LIBS="$(CLOCK_LIBS_$(corner))" $(CLOCK_REPORT) > $(WORK_HOME)/clock/$(corner).log 2>&1 || status=1; \
		grep -E "^(CLOCK|     )" $(WORK_HOME)/clock/$(corner).log;) \
	openroad -python -exit -no_splash scripts/clock_wires.py $(CLOCK_ODB) 2>&1 | grep -E "^(clock_wires|CLOCKWIRES)" \
		| tee $(WORK_HOME)/clock/wires.log; \
	grep -q "^CLOCKWIRES PASS" $(WORK_HOME)/clock/wires.log || status=1; \
	exit $$status

# The routed clock-wire report of the hand-off, written into doc/ from the final database
CLOCK_WIRES_RUN ?=

clock-wires-doc: $(CLOCK_ODB)
	CLOCK_WIRES_REPORT=doc/clock_wires.rst CLOCK_WIRES_RUN=$(CLOCK_WIRES_RUN) openroad -python -exit -no_splash scripts/clock_wires.py $(CLOCK_ODB) 2>&1 \
		| grep -E "^(clock_wires|CLOCKWIRES)"

test-clock-report: $(CLOCK_ODB)
	mkdir -p $(WORK_HOME)/clock
	! CLOCK_CORNER=typical CLOCK_LIBS="$(CLOCK_LIBS_typical)" CLOCK_EDIT=tests/cases/clock/weak_leaves.tcl $(CLOCK_REPORT) \
		| tee $(WORK_HOME)/clock/test-weak-leaves.log
	grep -q "^CLOCK FAIL typical" $(WORK_HOME)/clock/test-weak-leaves.log
	! CLOCK_CORNER=typical CLOCK_LIBS="$(CLOCK_LIBS_typical)" CLOCK_EDIT=tests/cases/clock/weak_sram_buffers.tcl $(CLOCK_REPORT) \
		| tee $(WORK_HOME)/clock/test-weak-sram-buffers.log
	grep -qE "^CLOCK FAIL typical +slew" $(WORK_HOME)/clock/test-weak-sram-buffers.log
	! openroad -python -exit -no_splash scripts/clock_wires.py $(CLOCK_ODB) tests/cases/clock/trunk_layers_m7.py \
		| tee $(WORK_HOME)/clock/test-trunk-layers.log
	grep -q "^CLOCKWIRES FAIL .* trunk nets below M6" $(WORK_HOME)/clock/test-trunk-layers.log

# Trunk typing check of the routing preparation, on a bad input
test-trunk-types: $(RESULTS)/4_cts.odb
	mkdir -p $(WORK_HOME)/clock
	! TRUNK_ODB=$< $(OPENROAD) tests/cases/clock/untyped_trunk.tcl 2>&1 | tee $(WORK_HOME)/clock/test-trunk-types.log
	grep -q "route_pre: trunk nets not typed as clock: clk_tap_buffer00_0_out" $(WORK_HOME)/clock/test-trunk-types.log

# Trunk guide check after global routing, on a bad input
test-trunk-guides: $(RESULTS)/5_route.odb
	mkdir -p $(WORK_HOME)/clock
	! TRUNK_ODB=$(RESULTS)/5_1_grt.odb $(OPENROAD) tests/cases/clock/low_trunk_guide.tcl 2>&1 | tee $(WORK_HOME)/clock/test-trunk-guides.log
	grep -q "^Error: .*trunk_guides: trunk guides below M6: " $(WORK_HOME)/clock/test-trunk-guides.log

# Everything from a clean checkout to GDS, the routed-block repair and ECO 1, the hand-off views, the
# sign-off command on ECO 1 and the own checks
ECO_BUILD_RESULTS = $(BUILD)/results/asap7/siov_engine/eco
ECO1_BUILD_RESULTS = $(BUILD)/results/asap7/siov_engine/eco1
SIGNOFF_CORES ?= 12
OWN_CHECKS = check-floorplan test-check-floorplan check-slvt fourstate clock-report test-clock-report \
	test-trunk-types test-trunk-guides test-eco-unrouted scan-shift test-scan-shift test-handoff \
	bench test-irq-slot-guard powerup test-powerup test-signoff-summary
OWN_CHECK_SETTINGS = CHECK_SLVT_DESIGN=$(ECO1_RESULTS)/6_final.odb SCAN_NETLIST=$(ECO1_RESULTS)/6_final.odb \
	SCAN_CHAIN_FILE=$(RESULTS)/siov_engine_scan_chains_cts.tsv CLOCK_ODB=$(ECO1_RESULTS)/6_final.odb \
	CLOCK_SPEF=$(ECO1_RESULTS)/6_final.spef HANDOFF_RESULTS=$(ECO_RESULTS)
OWN_CHECK_DIR = $(WORK_HOME)/own-checks

.PHONY: own-checks test-signoff-summary

signoff: eco eco1
	$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=$(ECO_RESULTS)
	-signoff run signoff/siov_engine_eco1.toml -j $(SIGNOFF_CORES) -D results=$(ECO1_BUILD_RESULTS) \
		-D start=$(ECO_BUILD_RESULTS) -D grade=$(BUILD)/grade -D handoff=$(BUILD)/handoff --record --out build/signoff-full \
		| tee $(WORK_HOME)/signoff.log
	-$(MAKE) --no-print-directory own-checks
	$(PYTHON) scripts/signoff_summary.py $(WORK_HOME)/signoff.log $(OWN_CHECK_DIR)/status signoff/pending

# Each own check in its own make, with its exit status kept for the summary
own-checks:
	rm -rf $(OWN_CHECK_DIR)
	mkdir -p $(OWN_CHECK_DIR)
	for check in $(OWN_CHECKS); do \
		start=$$SECONDS; \
		$(MAKE) --no-print-directory $$check $(OWN_CHECK_SETTINGS) > $(OWN_CHECK_DIR)/$$check.log 2>&1; \
		status=$$?; \
		echo "$$check $$status $$((SECONDS - start))" >> $(OWN_CHECK_DIR)/status; \
		echo "own-checks: $$check exit $$status in $$((SECONDS - start)) s"; \
	done

# Summary on a bad input: an own check fails that no pending row lists
test-signoff-summary:
	mkdir -p $(WORK_HOME)
	! $(PYTHON) scripts/signoff_summary.py tests/cases/summary/signoff.log tests/cases/summary/status \
		tests/cases/summary/pending | tee $(WORK_HOME)/test-signoff-summary.log
	grep -q "^SUMMARY FAIL 1 own checks failed that signoff/pending does not list: fourstate" \
		$(WORK_HOME)/test-signoff-summary.log

# Floorplan and scan check
CHECK_ENV = CHECK_FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CHECK_PLACED_ODB=$(RESULTS)/3_place.odb \
	CHECK_CHAINS=$(RESULTS)/siov_engine_scan_chains.tsv

check-floorplan: $(RESULTS)/3_place.odb
	$(CHECK_ENV) CHECK_SETTINGS="flow/config.mk flow/floorplan.mk flow/place.mk" \
		$(OPENROAD) scripts/check_floorplan.tcl

check-grade: grade test-grade

# SLVT share of the placed cells
CHECK_SLVT_DESIGN ?= $(RESULTS)/3_place.odb

check-slvt: $(CHECK_SLVT_DESIGN) test-check-slvt
	CHECK_DESIGN=$(CHECK_SLVT_DESIGN) $(OPENROAD) scripts/check_slvt.tcl

# No control output unknown after reset, and no assertion enabled before it, on the sources of ECO 1
FOURSTATE = FOURSTATE_RTL=$(ECO1_SOURCE)/rtl FOURSTATE_PROBES=tests/fourstate/siov_check_enable_probe.sv scripts/fourstate.sh

fourstate: eco1-source
	mkdir -p $(WORK_HOME)
	$(FOURSTATE)
	! $(FOURSTATE) tests/cases/fourstate/unreset_ack > $(WORK_HOME)/test-fourstate.log 2>&1
	grep -q "^FOURSTATE FAIL .* cycles had an unknown control output" $(WORK_HOME)/test-fourstate.log
	! $(FOURSTATE) tests/cases/fourstate/enable_unset > $(WORK_HOME)/test-fourstate-enable.log 2>&1
	grep -q "^FOURSTATE FAIL .* checker edges with an assertion enable in the wrong state" $(WORK_HOME)/test-fourstate-enable.log

# Checks on bad inputs, which must fail for the planted reason
test-grade:
	$(PYTHON) flow/grade_liberty.py grade --out $(WORK_HOME)/test-grade tests/cases/grade/source.lib
	! $(PYTHON) flow/grade_liberty.py check tests/cases/grade/source.lib tests/cases/grade/loosened.lib \
		| tee $(WORK_HOME)/test-grade.log
	grep -q "loosened to" $(WORK_HOME)/test-grade.log

test-check-floorplan: $(RESULTS)/3_place.odb
	! $(CHECK_ENV) CHECK_SETTINGS="flow/config.mk flow/floorplan.mk flow/place.mk tests/cases/floorplan/top_layer_m9.mk" \
		$(OPENROAD) scripts/check_floorplan.tcl | tee $(WORK_HOME)/test-check-floorplan.log
	grep -q "^FAIL setting MAX_ROUTING_LAYER" $(WORK_HOME)/test-check-floorplan.log
	! $(CHECK_ENV) CHECK_SETTINGS="flow/config.mk flow/floorplan.mk flow/place.mk" CHECK_EDIT=tests/cases/floorplan/open_supply.tcl \
		$(OPENROAD) scripts/check_floorplan.tcl | tee $(WORK_HOME)/test-check-supply.log
	grep -q "^FAIL supply pins on their supply nets" $(WORK_HOME)/test-check-supply.log
	! $(CHECK_ENV) CHECK_SETTINGS="flow/config.mk flow/floorplan.mk flow/place.mk" CHECK_EDIT=tests/cases/floorplan/floating_spare.tcl \
		$(OPENROAD) scripts/check_floorplan.tcl | tee $(WORK_HOME)/test-check-spare.log
	grep -q "^FAIL spare inputs tied low .* 1 not tied: spare_.*_nand2_[0-9]*/B" $(WORK_HOME)/test-check-spare.log

test-check-slvt:
	mkdir -p $(WORK_HOME)
	! CHECK_DESIGN=tests/cases/slvt/slvt_heavy.def CHECK_LEFS="$(addprefix $(KIT_LEF_DIR)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)" \
		$(OPENROAD) scripts/check_slvt.tcl | tee $(WORK_HOME)/test-check-slvt.log
	grep -q "check_slvt: FAIL" $(WORK_HOME)/test-check-slvt.log

# Hand-off views
include flow/handoff.mk

# ECOs of the frozen design
include eco/eco1.mk

# Testbench checks
include tests/bench.mk

# Figures of the integration notes
include flow/docs.mk

FORCE:
