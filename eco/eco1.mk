# ECO 1: the RTL's assertions judge nothing before the domain's first reset

ECO1_PATCHES = eco/eco1/reset_checks.patch eco/eco1/powerup_test.patch
ECO1_SOURCE = $(BUILD)/eco1/source
ECO1_RESULTS = $(WORK_HOME)/results/asap7/siov_engine/eco1
ECO1_LOGS = $(WORK_HOME)/logs/asap7/siov_engine/eco1
ECO1_FILES = python3 -c "import json, os; print(' '.join(os.path.abspath(name) for name in json.load(open('$(ECO1_SOURCE)/design.json'))['files']))"
STAGE_INPUTS_eco1-source = eco/apply_patches.sh $(ECO1_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv)

.PHONY: eco1-source eco1-synth eco1 powerup test-powerup

eco1-source: $(ECO1_SOURCE)/design.json
eco1-synth: $(ECO1_RESULTS)/1_2_yosys.v
eco1: $(ECO1_RESULTS)/6_final.gds

# Patched copy of the sources
$(ECO1_SOURCE)/design.json: $(STAMPS)/eco1-source.sum
	eco/apply_patches.sh $(ECO1_SOURCE) $(ECO1_PATCHES)

# Synthesis of the patched RTL with the frozen design's settings
$(ECO1_RESULTS)/1_2_yosys.v: $(ECO1_SOURCE)/design.json $(STAMPS)/synth.sum $(GRADE_DIR)/grade.log
	$(ORFS) FLOW_VARIANT=eco1 VERILOG_FILES="$$($(ECO1_FILES))" do-yosys-canonicalize do-yosys

# The repaired block carried over as the ECO's database, with its GDS, parasitics and constraints. The
# checks are out of synthesis, so the routed netlist stays. Sign-off proves it equal to the new synthesis
# (equiv) and to the patched RTL (rtl), and holds the layout to the repaired block's ([frozen]).
$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/6_final.gds eco/eco1/carry_over.tcl
	mkdir -p $(ECO1_LOGS)
	ECO1_START=$(ECO_RESULTS)/6_final.odb ECO1_OUTPUT=$(ECO1_RESULTS)/6_final.odb \
		$(OPENROAD) eco/eco1/carry_over.tcl 2>&1 | tee $(ECO1_LOGS)/6_eco1.log
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.spef $(ECO1_RESULTS)/
	cp $(ECO_RESULTS)/6_final.gds $@

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_final.gds ;

# Power-up in reset from random states, with every assertion on, on the ECO's sources and on the frozen RTL
POWERUP_STARTS = 20

powerup:
	scripts/bench.sh $(addprefix --patch ,$(ECO1_PATCHES)) --starts $(POWERUP_STARTS) +test=powerup

test-powerup:
	mkdir -p build/bench
	! scripts/bench.sh --patch eco/eco1/powerup_test.patch --starts $(POWERUP_STARTS) +test=powerup 2>&1 \
		| tee build/bench/test-powerup.log
	grep -q "Assertion failed in siov_engine_tb.dut.u_ingress_path.u_combiner.count_within_size" build/bench/test-powerup.log
	grep -q "^BENCHRUN FAIL" build/bench/test-powerup.log
