# Figures of the integration notes and the run records

# One release run: its sign-off output, the database it signed off and the hand-off views built from it
DOC_RUN ?=
DOC_SIGNOFF ?= build/signoff-release
DOC_REPORT ?= $(DOC_SIGNOFF)/report.json
DOC_DROP_LOG ?= $(DOC_SIGNOFF)/ir/VDD.log
DOC_ODB ?= $(ECO_RESULTS)/6_final.odb
DOC_HANDOFF ?= $(HANDOFF)
DOC_CHAINS ?= $(RESULTS)/siov_engine_scan_chains_cts.tsv
DOC_CLOCK_LOGS ?= $(WORK_HOME)/clock
DOC_SPARES = $(DOC_WORK)/spares.tsv
DOC_OUT = doc/generated
DOC_WORK = $(WORK_HOME)/docs
DOC_TEST = $(DOC_WORK)/test

doc_run_named = $(if $(DOC_RUN),,$(error set DOC_RUN to the run's name, for example DOC_RUN=eco36e))

integration_tables = $(PYTHON) scripts/integration_tables.py --run $(DOC_RUN) --database $(DOC_ODB) \
	--handoff $(DOC_HANDOFF) --chains $(DOC_CHAINS) --clock-logs $(DOC_CLOCK_LOGS) --drop-log $(DOC_DROP_LOG) \
	--spares $(DOC_SPARES)

.PHONY: integration-doc test-integration-doc worst-paths picture-clocks picture-nets

# Include files of the integration notes
integration-doc: $(DOC_SPARES)
	$(doc_run_named)
	$(integration_tables) --report $(DOC_REPORT) --out $(DOC_OUT)

$(DOC_SPARES): $(DOC_ODB) scripts/spare_list.py
	mkdir -p $(@D)
	openroad -python -exit -no_splash scripts/spare_list.py $< $@

# Worst setup and hold endpoints for a run record
worst-paths:
	$(doc_run_named)
	mkdir -p $(DOC_WORK)
	$(PYTHON) scripts/worst_paths.py $(DOC_SIGNOFF) $(DOC_RUN) $(DOC_WORK)/worst_paths_$(DOC_RUN).rst

# Placement density beside the clock wires by layer
picture-clocks:
	$(doc_run_named)
	mkdir -p $(DOC_WORK)
	openroad -python -exit -no_splash -threads $(NUM_CORES) scripts/layout_picture.py $(DOC_ODB) \
		$(DOC_WORK)/clocks_$(DOC_RUN).png --clocks

# Zoomed pictures of chosen trunk nets, their wires by layer
DOC_NETS ?= clk_mid79,clk_mid28,clk_mid8
picture-nets:
	$(doc_run_named)
	mkdir -p $(DOC_WORK)
	openroad -python -exit -no_splash -threads $(NUM_CORES) scripts/layout_picture.py $(DOC_ODB) \
		$(DOC_WORK)/nets_$(DOC_RUN).png 320 --nets=$(DOC_NETS)

# Generators on bad inputs: a report without its power check, timing reports without their paths and a
# spare list without its cell count
test-integration-doc: $(DOC_SPARES)
	$(doc_run_named)
	rm -rf $(DOC_TEST)
	mkdir -p $(DOC_TEST)/signoff/timing/func/SS $(DOC_TEST)/signoff/timing/func/FF
	$(PYTHON) tests/cases/docs/drop_power.py $(DOC_REPORT) $(DOC_TEST)/report.json
	! $(integration_tables) --report $(DOC_TEST)/report.json --out $(DOC_TEST)/generated | tee $(DOC_TEST)/no_power.log
	grep -q "^integration_tables: power: the report has no power check" $(DOC_TEST)/no_power.log
	grep -q "^INTEGRATION FAIL 1 sections" $(DOC_TEST)/no_power.log
	[ ! -e $(DOC_TEST)/generated ]
	$(foreach corner,SS FF,cp $(DOC_SIGNOFF)/timing/func/$(corner)/sta.tsv $(DOC_TEST)/signoff/timing/func/$(corner)/;)
	grep -v "^Startpoint:" $(DOC_SIGNOFF)/timing/func/SS/setup.rpt > $(DOC_TEST)/signoff/timing/func/SS/setup.rpt
	cp $(DOC_SIGNOFF)/timing/func/FF/hold.rpt $(DOC_TEST)/signoff/timing/func/FF/
	! $(PYTHON) scripts/worst_paths.py $(DOC_TEST)/signoff $(DOC_RUN) $(DOC_TEST)/worst_paths.rst | tee $(DOC_TEST)/no_paths.log
	grep -q "^WORSTPATHS FAIL .*setup.rpt at SS has no path" $(DOC_TEST)/no_paths.log
	grep -v "^cells" $(DOC_SPARES) > $(DOC_TEST)/spares.tsv
	! $(integration_tables) --report $(DOC_REPORT) --spares $(DOC_TEST)/spares.tsv --out $(DOC_TEST)/generated \
		| tee $(DOC_TEST)/no_count.log
	grep -q "^integration_tables: spares: .* has no spare cells or no cell count" $(DOC_TEST)/no_count.log
	[ ! -e $(DOC_TEST)/generated ]
	@echo "test-integration-doc: all three bad inputs were refused"
