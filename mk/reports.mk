REPORTS := build/reports
REPORT_THREADS ?= 2
REPORT_OPENROAD = MPC_OUT=$(OUT) TECH_DIR=$(TECH) MPC_SDC=$(SDC) NUM_THREADS=$(REPORT_THREADS) openroad -no_init -exit

# stage databases
REPORT_DB ?= $(OUT)
FLOORPLAN_ODB ?= $(REPORT_DB)/2_floorplan.odb
PLACE_ODB ?= $(REPORT_DB)/4_place.odb
CTS_ODB ?= $(REPORT_DB)/5_1_cts.odb
GRT_ODB ?= $(REPORT_DB)/5_2_global_route.odb
ROUTE_ODB ?= $(REPORT_DB)/5_3_route.odb
FINAL_ODB ?= $(REPORT_DB)/6_final.odb
FINAL_SPEF ?= $(REPORT_DB)/6_final.spef
# the kit ships one extraction rule set, so the fast corner reads the same parasitics
FINAL_SPEF_FF ?= $(FINAL_SPEF)

# leave the default goal to the top makefile
reports_default_goal := $(.DEFAULT_GOAL)

SIGNOFF_CHECKS += targets rc-fit stage-margins hold-cells

# the margin, rc fit and hold cell checks' own tests need no database
TESTS += test-stage-margins test-rc-fit test-hold-cells

.PHONY: targets test-targets rc-fit rc-fit-table test-rc-fit stage-margins stage-margins-table test-stage-margins hold-cells test-hold-cells

# targets
# the hold buffer budget is a tenth of a bank's 138 data, address and control inputs, in a 20 um band under the row
UTILISATION_TOLERANCE ?= 1.0
HOLD_BAND_UM ?= 20
HOLD_BUFFERS_PER_BANK ?= 14
# a pin buffer sits in the pocket beside its pin
PIN_BUFFER_UM ?= 5
TARGETS_ENV = MPC_OUT=$(OUT) TECH_DIR=$(TECH) NUM_THREADS=$(REPORT_THREADS) FUNC_SDC=constraints/mpc_func.sdc SHIFT_SDC=constraints/mpc_shift.sdc \
	MPC_TARGETS_ODB=$(FINAL_ODB) MPC_TARGETS_FLOORPLAN_ODB=$(FLOORPLAN_ODB) MPC_TARGETS_SPEF=$(FINAL_SPEF) MPC_TARGETS_SPEF_FF=$(FINAL_SPEF_FF) \
	MPC_UTILISATION_TOLERANCE=$(UTILISATION_TOLERANCE) MPC_HOLD_BAND_UM=$(HOLD_BAND_UM) MPC_HOLD_BUFFERS_PER_BANK=$(HOLD_BUFFERS_PER_BANK) \
	MPC_PIN_BUFFER_UM=$(PIN_BUFFER_UM)

targets: $(FINAL_ODB) $(FLOORPLAN_ODB)
	$(TARGETS_ENV) scripts/targets/run.sh $(REPORTS)/targets

test-targets: $(FINAL_ODB) $(FLOORPLAN_ODB)
	$(TARGETS_ENV) tests/targets/run.sh $(REPORTS)/test_targets

# layer rc fit
RC_ODB ?= $(FINAL_ODB)
RC_SPEF ?= $(FINAL_SPEF)
RC_TABLE := flow/rc_fit.tcl
RC_NETS ?= 1000
RC_MEDIAN_PCT ?= 10
RC_P95_PCT ?= 25
RC_ENV = MPC_RC_ODB=$(RC_ODB) MPC_RC_SPEF=$(RC_SPEF) MPC_RC_NETS=$(RC_NETS) MPC_RC_WORK=$(REPORTS)/rc_fit

rc-fit: $(RC_ODB)
	@mkdir -p $(REPORTS)/rc_fit
	$(RC_ENV) MPC_RC_TABLE=$(RC_TABLE) MPC_RC_MEDIAN_PCT=$(RC_MEDIAN_PCT) MPC_RC_P95_PCT=$(RC_P95_PCT) \
		$(REPORT_OPENROAD) scripts/rc_fit/check.tcl 2>&1 | tee $(REPORTS)/rc_fit/check.log; test $${PIPESTATUS[0]} -eq 0

# the table is committed, so it is written only on request
rc-fit-table: $(RC_ODB)
	@mkdir -p $(REPORTS)/rc_fit
	$(RC_ENV) MPC_RC_TABLE=$(RC_TABLE) $(REPORT_OPENROAD) scripts/rc_fit/fit.tcl 2>&1 | tee $(REPORTS)/rc_fit/fit.log; test $${PIPESTATUS[0]} -eq 0

# fails on a missing table, database or parasitics file
test-rc-fit: $(TECH)/dont_use.txt
	OUT=$(OUT) TECH=$(TECH) SDC=$(SDC) NUM_THREADS=$(REPORT_THREADS) tests/rc_fit/run.sh $(REPORTS)/test_rc_fit

# stage margins
STAGES := place cts global_route route
STAGE_OUT := $(REPORTS)/stage_margins
STAGE_TABLE := flow/stage_margins.csv
STAGE_ENDPOINTS ?= 500
STAGE_ODB_place = $(PLACE_ODB)
STAGE_ODB_cts = $(CTS_ODB)
STAGE_ODB_global_route = $(GRT_ODB)
STAGE_ODB_route = $(ROUTE_ODB)

$(STAGE_OUT)/final.csv: $(FINAL_ODB) FORCE
	@mkdir -p $(@D)
	MPC_STAGE=final MPC_STAGE_ODB=$(FINAL_ODB) MPC_STAGE_SPEF=$(FINAL_SPEF) MPC_STAGE_SPEF_FF=$(FINAL_SPEF_FF) \
		MPC_STAGE_ENDPOINTS=$(STAGE_OUT)/endpoints.txt MPC_STAGE_ENDPOINTS_COUNT=$(STAGE_ENDPOINTS) MPC_STAGE_SLACK=$@ \
		$(REPORT_OPENROAD) scripts/stage_margins/stage_slack.tcl > $(STAGE_OUT)/final.log 2>&1 || { tail -n 5 $(STAGE_OUT)/final.log; exit 1; }
	@tail -n 1 $(STAGE_OUT)/final.log

$(STAGES:%=$(STAGE_OUT)/%.csv): $(STAGE_OUT)/%.csv: $(STAGE_OUT)/final.csv FORCE
	MPC_STAGE=$* MPC_STAGE_ODB=$(STAGE_ODB_$*) MPC_STAGE_ENDPOINTS=$(STAGE_OUT)/endpoints.txt MPC_STAGE_SLACK=$@ \
		$(REPORT_OPENROAD) scripts/stage_margins/stage_slack.tcl > $(STAGE_OUT)/$*.log 2>&1 || { tail -n 5 $(STAGE_OUT)/$*.log; exit 1; }
	@tail -n 1 $(STAGE_OUT)/$*.log

$(STAGE_OUT)/place.csv: $(PLACE_ODB)
$(STAGE_OUT)/cts.csv: $(CTS_ODB)
$(STAGE_OUT)/global_route.csv: $(GRT_ODB)
$(STAGE_OUT)/route.csv: $(ROUTE_ODB)

stage-margins: $(STAGES:%=$(STAGE_OUT)/%.csv)
	python3 scripts/stage_margins/margins.py $(STAGE_OUT)/final.csv $(foreach stage,$(STAGES),$(stage)=$(STAGE_OUT)/$(stage).csv) --table $(STAGE_TABLE)

# the routed database with the extraction that the ECO stage read, on the final endpoints
$(STAGE_OUT)/before_eco.csv: $(STAGE_OUT)/final.csv FORCE
	MPC_STAGE=final MPC_STAGE_ODB=$(ROUTE_ODB) MPC_STAGE_SPEF=$(REPORT_DB)/5_4_eco_before.spef MPC_STAGE_SPEF_FF=$(REPORT_DB)/5_4_eco_before.spef \
		MPC_STAGE_ENDPOINTS=$(STAGE_OUT)/endpoints.txt MPC_STAGE_SLACK=$@ \
		$(REPORT_OPENROAD) scripts/stage_margins/stage_slack.tcl > $(STAGE_OUT)/before_eco.log 2>&1 || { tail -n 5 $(STAGE_OUT)/before_eco.log; exit 1; }
	@tail -n 1 $(STAGE_OUT)/before_eco.log

# the table is committed, so it is written only on request
# a margin is the stage's largest excess over the routed database ahead of the ECO stage, with an allowance for that stage
STAGE_ECO_ALLOWANCE ?= 5
stage-margins-table: $(STAGES:%=$(STAGE_OUT)/%.csv) $(STAGE_OUT)/before_eco.csv
	python3 scripts/stage_margins/margins.py $(STAGE_OUT)/final.csv $(foreach stage,$(STAGES),$(stage)=$(STAGE_OUT)/$(stage).csv) --table $(STAGE_TABLE) \
		--write --before-eco $(STAGE_OUT)/before_eco.csv --eco-allowance $(STAGE_ECO_ALLOWANCE)

# passes within the margins, fails beyond one and on a missing endpoint
test-stage-margins:
	tests/stage_margins/run.sh $(REPORTS)/test_stage_margins

# hold cells
# every hold buffer of the final netlist, at any level, is of a cell in the technology set-up's hold list
FINAL_NETLIST ?= $(REPORT_DB)/6_final.v
hold-cells: $(FINAL_ODB) $(TECH)/dont_use.txt
	@mkdir -p $(REPORTS)/hold_cells
	python3 scripts/check_hold_cells.py $(TECH)/hold_cells.txt $(FINAL_NETLIST) 2>&1 | tee $(REPORTS)/hold_cells/check.log; test $${PIPESTATUS[0]} -eq 0

# passes listed hold buffers, fails on one outside the list, on a missing or empty input and on a netlist without hold buffers
test-hold-cells:
	tests/hold_cells/run.sh $(REPORTS)/test_hold_cells

.DEFAULT_GOAL := $(reports_default_goal)
