# Hand-off views for chip integration

# Source database: the repaired block that sign-off judges, or another stage or variant
HANDOFF_RESULTS ?= $(ECO_RESULTS)
HANDOFF_STAGE ?= 6_final
HANDOFF_ODB = $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).odb
HANDOFF_GDS ?= $(HANDOFF_RESULTS)/6_final.gds

HANDOFF = $(WORK_HOME)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_TEST = $(HANDOFF)/test
HANDOFF_FACTS = $(HANDOFF_WORK)/facts.txt

# Corners, modes and the views of each corner
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_LIBS_SS = $(GRADED_LIBS)
HANDOFF_LIBS_TT = $(call kit_libs,TT) $(MACRO_LIBS)
HANDOFF_LIBS_FF = $(KIT_FAST_LIBS) $(MACRO_LIBS)
HANDOFF_TECH_LEF = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
HANDOFF_LEFS = $(HANDOFF_TECH_LEF) $(foreach vt,L R SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
HANDOFF_RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# The graded SS views for the mode constraints, with the conditions taken off the clock gates' arcs.
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, which leaves every gated
# register untimed in shift and moves the port budgets' reference register.
HANDOFF_SDC_LIBS = $(foreach lib,$(GRADED_LIBS),\
	$(if $(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_WORK)/liberty/$(notdir $(lib)),$(lib)))

# Port paths timed on the flat block and on each model, scalar ports only
HANDOFF_PATHS = clk:pcie_wr_valid clk:dma0_valid reg_clk:reg_req clk:pcie_wr_ready clk:enq_valid reg_clk:reg_ack

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
STA = sta -exit -no_init -no_splash -threads $(NUM_CORES)

HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/siov_engine_$(corner).spef)
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/siov_engine,.gds .lef .v .pg.v $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_CORNERS:%=_%.lib) \
	$(HANDOFF_MODES:%=_%.sdc))
HANDOFF_CHECKS = $(addprefix $(HANDOFF_WORK)/,gds.ok lef.ok netlist.ok netlist_pg.ok \
	$(foreach corner,$(HANDOFF_CORNERS),spef_$(corner).ok liberty_$(corner).ok) \
	$(foreach mode,$(HANDOFF_MODES),sdc_$(mode).ok) timing.ok pin_order.ok)

# Run one job with its output in its own log, print the log's summary lines and the time taken, and show
# the log's tail when the job fails
handoff_run = mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK); start=$$SECONDS; \
	$(2) > $(HANDOFF_LOGS)/$(1).log 2>&1; status=$$?; \
	grep -hE "^(handoff|HANDOFF|pin_order)" $(HANDOFF_LOGS)/$(1).log; \
	[ $$status -eq 0 ] || tail -n 20 $(HANDOFF_LOGS)/$(1).log; \
	echo "handoff: $(1) took $$((SECONDS - start)) s"; exit $$status

# A read-back passes on its own pass line only
handoff_passed = grep -q "^HANDOFF PASS" $(HANDOFF_LOGS)/$(1).log

.PHONY: handoff pin-order test-handoff

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@echo "handoff: views of $(HANDOFF_ODB) in $(HANDOFF), every read-back passed:"
	@grep -h "^HANDOFF PASS" $(HANDOFF_LOGS)/*.log

# Design facts for the checks
$(HANDOFF_FACTS): $(HANDOFF_ODB) scripts/handoff_facts.tcl
	@$(call handoff_run,facts,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_FACTS=$@ $(OPENROAD) scripts/handoff_facts.tcl)

# Layout
# Copy the GDS whenever the database changes, and never name it as a prerequisite, so that the hand-off
# cannot start a flow stage.
$(HANDOFF)/siov_engine.gds: $(HANDOFF_ODB)
	mkdir -p $(HANDOFF)
	[ $(HANDOFF_GDS) -nt $(HANDOFF_ODB) ] || { echo "handoff: $(HANDOFF_GDS) is older than $(HANDOFF_ODB)"; exit 1; }
	cp $(HANDOFF_GDS) $@

$(HANDOFF_WORK)/gds.ok: $(HANDOFF)/siov_engine.gds $(HANDOFF_FACTS) scripts/handoff_gds.py
	@$(call handoff_run,gds_check,$(KLAYOUT_PYTHON) scripts/handoff_gds.py $< $(HANDOFF_FACTS) $(MACROS))
	$(call handoff_passed,gds_check)
	touch $@

# Abstract
$(HANDOFF)/siov_engine.lef: $(HANDOFF_ODB) scripts/handoff_lef.tcl
	@$(call handoff_run,lef,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$@ $(OPENROAD) scripts/handoff_lef.tcl)

$(HANDOFF_WORK)/lef.ok: $(HANDOFF)/siov_engine.lef $(HANDOFF_FACTS) scripts/handoff_lef_check.tcl
	@$(call handoff_run,lef_check,HANDOFF_LEF=$< HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_FACTS=$(HANDOFF_FACTS) \
		$(OPENROAD) scripts/handoff_lef_check.tcl)
	$(call handoff_passed,lef_check)
	touch $@

# Netlists
$(HANDOFF)/siov_engine.v $(HANDOFF)/siov_engine.pg.v &: $(HANDOFF_ODB) scripts/handoff_netlist.tcl
	@$(call handoff_run,netlist,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_VERILOG=$(HANDOFF)/siov_engine.v \
		HANDOFF_PG_VERILOG=$(HANDOFF)/siov_engine.pg.v $(OPENROAD) scripts/handoff_netlist.tcl)

$(HANDOFF_WORK)/netlist.ok: $(HANDOFF)/siov_engine.v $(HANDOFF_FACTS) scripts/handoff_netlist_check.tcl
	@$(call handoff_run,netlist_check,HANDOFF_VERILOG=$< HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_FACTS=$(HANDOFF_FACTS) \
		$(OPENROAD) scripts/handoff_netlist_check.tcl)
	$(call handoff_passed,netlist_check)
	touch $@

$(HANDOFF_WORK)/netlist_pg.ok: $(HANDOFF)/siov_engine.pg.v $(HANDOFF_FACTS) scripts/handoff_netlist_check.tcl
	@$(call handoff_run,netlist_pg_check,HANDOFF_VERILOG=$< HANDOFF_SUPPLIES=1 HANDOFF_LEFS="$(HANDOFF_LEFS)" \
		HANDOFF_FACTS=$(HANDOFF_FACTS) $(OPENROAD) scripts/handoff_netlist_check.tcl)
	$(call handoff_passed,netlist_pg_check)
	touch $@

# Parasitics
$(HANDOFF_SPEFS) &: $(HANDOFF_ODB) scripts/handoff_spef.tcl
	@$(call handoff_run,spef,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) \
		HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_SPEF=$(HANDOFF)/siov_engine_CORNER.spef \
		$(OPENROAD) scripts/handoff_spef.tcl)

$(HANDOFF_WORK)/spef_%.ok: $(HANDOFF)/siov_engine_%.spef $(HANDOFF)/siov_engine.v $(HANDOFF_FACTS) scripts/handoff_spef_check.tcl
	@$(call handoff_run,spef_check_$*,HANDOFF_SPEF=$< HANDOFF_VERILOG=$(HANDOFF)/siov_engine.v \
		HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_FACTS=$(HANDOFF_FACTS) $(STA) scripts/handoff_spef_check.tcl)
	$(call handoff_passed,spef_check_$*)
	touch $@

# Mode constraints
$(HANDOFF_WORK)/liberty/%.lib: $(GRADE_DIR)/%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

$(HANDOFF)/siov_engine_%.sdc: $(HANDOFF_ODB) $(HANDOFF)/siov_engine_SS.spef constraints/siov_engine.sdc \
		$(HANDOFF_SDC_LIBS) scripts/handoff_sdc.tcl
	@$(call handoff_run,sdc_$*,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LIBS="$(HANDOFF_SDC_LIBS)" \
		HANDOFF_SPEF=$(HANDOFF)/siov_engine_SS.spef HANDOFF_MODE=$* \
		HANDOFF_PROJECT_SDC=$(PROJECT_DIR)/constraints/siov_engine.sdc HANDOFF_SDC=$@ \
		HANDOFF_SLACK=$(HANDOFF_WORK)/slack_$*.txt $(OPENROAD) scripts/handoff_sdc.tcl)

$(HANDOFF_WORK)/sdc_%.ok: $(HANDOFF)/siov_engine_%.sdc $(HANDOFF)/siov_engine.v $(HANDOFF)/siov_engine_SS.spef \
		$(HANDOFF_FACTS) scripts/handoff_sdc_check.tcl
	@$(call handoff_run,sdc_check_$*,HANDOFF_SDC=$< HANDOFF_SLACK=$(HANDOFF_WORK)/slack_$*.txt \
		HANDOFF_VERILOG=$(HANDOFF)/siov_engine.v HANDOFF_LIBS="$(HANDOFF_SDC_LIBS)" \
		HANDOFF_SPEF=$(HANDOFF)/siov_engine_SS.spef HANDOFF_FACTS=$(HANDOFF_FACTS) $(STA) scripts/handoff_sdc_check.tcl)
	$(call handoff_passed,sdc_check_$*)
	touch $@

# Timing models, one session for each corner
$(HANDOFF)/siov_engine_%.lib: $(HANDOFF_ODB) $(HANDOFF)/siov_engine_%.spef $(HANDOFF)/siov_engine_func.sdc \
		scripts/handoff_liberty.tcl
	@$(call handoff_run,liberty_$*,HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_ODB=$(HANDOFF_ODB) \
		HANDOFF_SPEF=$(HANDOFF)/siov_engine_$*.spef HANDOFF_SDC=$(HANDOFF)/siov_engine_func.sdc \
		HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model_$*.sdc HANDOFF_LIB=$@ HANDOFF_PATHS="$(HANDOFF_PATHS)" \
		HANDOFF_FLAT=$(if $(filter SS,$*),$(HANDOFF_WORK)/flat_SS.txt) $(OPENROAD) scripts/handoff_liberty.tcl)

$(HANDOFF_WORK)/liberty_%.ok: $(HANDOFF)/siov_engine_%.lib $(HANDOFF_FACTS) scripts/handoff_liberty_check.tcl
	@$(call handoff_run,liberty_check_$*,HANDOFF_CORNER=$* HANDOFF_LIB=$< HANDOFF_FACTS=$(HANDOFF_FACTS) \
		HANDOFF_PATHS="$(HANDOFF_PATHS)" HANDOFF_FIGURES=$(HANDOFF_WORK)/model_$*.txt \
		$(STA) scripts/handoff_liberty_check.tcl)
	$(call handoff_passed,liberty_check_$*)
	touch $@

$(HANDOFF_WORK)/timing.ok: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/liberty_$(corner).ok) \
		scripts/handoff_timing_table.py
	@$(PYTHON) scripts/handoff_timing_table.py $(HANDOFF_WORK)/flat_SS.txt \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/model_$(corner).txt) | tee $(HANDOFF_LOGS)/timing.log
	touch $@

# Pin order, against the committed list
$(HANDOFF_WORK)/pin_order.ok: $(HANDOFF_ODB) doc/pin_order.rst scripts/pin_order.tcl
	@$(call handoff_run,pin_order,PIN_ORDER_ODB=$(HANDOFF_ODB) PIN_ORDER_RST=$(HANDOFF_WORK)/pin_order.rst \
		$(OPENROAD) scripts/pin_order.tcl)
	@diff -I '^\.\. Generated' doc/pin_order.rst $(HANDOFF_WORK)/pin_order.rst > $(HANDOFF_LOGS)/pin_order.diff \
		|| { echo "HANDOFF FAIL pin order: doc/pin_order.rst differs from the database (make pin-order)"; exit 1; }
	@echo "HANDOFF PASS pin order: doc/pin_order.rst matches the database" | tee $(HANDOFF_LOGS)/pin_order_check.log
	touch $@

pin-order: $(HANDOFF_ODB)
	PIN_ORDER_ODB=$(HANDOFF_ODB) PIN_ORDER_RST=doc/pin_order.rst $(OPENROAD) scripts/pin_order.tcl

# Checks on bad inputs, which must fail for the planted reason
test-handoff: $(HANDOFF)/siov_engine.lef $(HANDOFF)/siov_engine_SS.spef $(HANDOFF)/siov_engine.v \
		$(HANDOFF_WORK)/liberty_SS.ok $(HANDOFF_WORK)/liberty_TT.ok $(HANDOFF_FACTS)
	mkdir -p $(HANDOFF_TEST)
	! $(KLAYOUT_PYTHON) scripts/handoff_gds.py $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds $(HANDOFF_FACTS) \
		| tee $(HANDOFF_TEST)/kit_gds.log
	grep -q "^HANDOFF FAIL gds: top cells" $(HANDOFF_TEST)/kit_gds.log
	! HANDOFF_EDIT=tests/cases/handoff/drop_pin.tcl HANDOFF_TEST=$(HANDOFF_TEST) HANDOFF_LEF=$(HANDOFF)/siov_engine.lef \
		HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_FACTS=$(HANDOFF_FACTS) $(OPENROAD) scripts/handoff_lef_check.tcl \
		| tee $(HANDOFF_TEST)/drop_pin.log | grep -E "^(drop_pin|HANDOFF)"
	grep -q "^HANDOFF FAIL lef: .* pins against" $(HANDOFF_TEST)/drop_pin.log
	! HANDOFF_VERILOG=$(HANDOFF)/siov_engine.v HANDOFF_SUPPLIES=1 HANDOFF_LEFS="$(HANDOFF_LEFS)" \
		HANDOFF_FACTS=$(HANDOFF_FACTS) $(OPENROAD) scripts/handoff_netlist_check.tcl \
		| tee $(HANDOFF_TEST)/no_supplies.log | grep "^HANDOFF"
	grep -q "^HANDOFF FAIL netlist: 0 supply ports" $(HANDOFF_TEST)/no_supplies.log
	! HANDOFF_EDIT=tests/cases/handoff/drop_net.tcl HANDOFF_TEST=$(HANDOFF_TEST) HANDOFF_SPEF=$(HANDOFF)/siov_engine_SS.spef \
		HANDOFF_VERILOG=$(HANDOFF)/siov_engine.v HANDOFF_LIBS="$(HANDOFF_LIBS_SS)" HANDOFF_FACTS=$(HANDOFF_FACTS) \
		$(STA) scripts/handoff_spef_check.tcl | tee $(HANDOFF_TEST)/drop_net.log | grep -E "^(drop_net|HANDOFF)"
	grep -q "^HANDOFF FAIL spef: 1 loaded drivers lack parasitics" $(HANDOFF_TEST)/drop_net.log
	! HANDOFF_SDC=tests/cases/handoff/unresolved.sdc HANDOFF_SLACK=$(HANDOFF_WORK)/slack_func.txt \
		HANDOFF_VERILOG=$(HANDOFF)/siov_engine.v HANDOFF_LIBS="$(HANDOFF_SDC_LIBS)" \
		HANDOFF_SPEF=$(HANDOFF)/siov_engine_SS.spef HANDOFF_FACTS=$(HANDOFF_FACTS) $(STA) scripts/handoff_sdc_check.tcl \
		| tee $(HANDOFF_TEST)/unresolved.log | grep "^HANDOFF"
	grep -q "^HANDOFF FAIL sdc: 2 lines .* are not plain values" $(HANDOFF_TEST)/unresolved.log
	HANDOFF_EDIT=tests/cases/handoff/slow_as_fast.tcl HANDOFF_TEST=$(HANDOFF_TEST) HANDOFF_CORNER=FF \
		HANDOFF_LIB=$(HANDOFF)/siov_engine_SS.lib HANDOFF_FACTS=$(HANDOFF_FACTS) HANDOFF_PATHS="$(HANDOFF_PATHS)" \
		HANDOFF_FIGURES=$(HANDOFF_TEST)/model_FF.txt $(STA) scripts/handoff_liberty_check.tcl \
		| tee $(HANDOFF_TEST)/slow_as_fast.log | grep -E "^(slow_as_fast|HANDOFF)"
	! $(PYTHON) scripts/handoff_timing_table.py $(HANDOFF_WORK)/flat_SS.txt $(HANDOFF_WORK)/model_SS.txt \
		$(HANDOFF_WORK)/model_TT.txt $(HANDOFF_TEST)/model_FF.txt | tee -a $(HANDOFF_TEST)/slow_as_fast.log
	grep -q "are not in corner order" $(HANDOFF_TEST)/slow_as_fast.log
	@echo "test-handoff: every planted defect was caught"
