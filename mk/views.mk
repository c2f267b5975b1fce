VIEWS := build/views
VIEWS_OPENROAD = MPC_OUT=$(OUT) NUM_THREADS=$(NUM_CORES) openroad -no_init -exit

# leave the default goal to the top makefile
views_default_goal := $(.DEFAULT_GOAL)

.PHONY: views views-check test-views

# the read-back checks run beside the sign-off command
SIGNOFF_CHECKS += views-check

# hand-off views of the final database
# the generated tables travel with the scripts that make them
VIEW_COPIES := $(VIEWS)/tech/techsetup.tcl $(VIEWS)/rc_fit/rc_fit.tcl $(VIEWS)/rc_fit/fit.tcl $(VIEWS)/rc_fit/wire_delay.tcl \
	$(VIEWS)/stage_margins/stage_margins.csv $(VIEWS)/stage_margins/margins.py $(VIEWS)/stage_margins/stage_slack.tcl
TECH_LISTS := $(foreach list,dont_use clock_cells hold_cells slvt_cap,$(VIEWS)/tech/$(list).txt)
views: $(VIEWS)/mpc.lef $(VIEWS)/mpc_ss.lib $(VIEWS)/mpc_ff.lib $(VIEWS)/mpc_func.sdc $(VIEWS)/mpc_shift.sdc \
	$(VIEWS)/mpc.v $(VIEWS)/mpc.spef $(VIEWS)/mpc.gds $(TECH_LISTS) $(VIEW_COPIES)

# write_timing_model counts a port's driving cell into every arc, so the models are written without it
$(VIEWS)/model.sdc: $(SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(VIEWS)/mpc_ss.lib $(VIEWS)/mpc.lef &: $(OUT)/6_final.odb flow/views.tcl $(VIEWS)/model.sdc
	MPC_VIEW_CORNER=ss MPC_VIEW_SDC=$(VIEWS)/model.sdc MPC_VIEW_LIB=$(VIEWS)/mpc_ss.lib MPC_VIEW_LEF=$(VIEWS)/mpc.lef \
		$(VIEWS_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/ss.log; test $${PIPESTATUS[0]} -eq 0

$(VIEWS)/mpc_ff.lib: $(OUT)/6_final.odb flow/views.tcl $(VIEWS)/model.sdc
	MPC_VIEW_CORNER=ff MPC_VIEW_SDC=$(VIEWS)/model.sdc MPC_VIEW_LIB=$@ \
		$(VIEWS_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/ff.log; test $${PIPESTATUS[0]} -eq 0

# the constraints of each mode as sign-off reads them, with the port budgets' reference registers written out
$(VIEWS)/mpc_%.sdc: $(OUT)/6_final.odb flow/views.tcl constraints/mpc_%.sdc
	@mkdir -p $(@D)
	MPC_VIEW_CORNER=ss MPC_VIEW_SDC=constraints/mpc_$*.sdc MPC_VIEW_SDC_OUT=$@ \
		$(VIEWS_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/$*.log; test $${PIPESTATUS[0]} -eq 0

$(VIEWS)/mpc.v: $(OUT)/6_final.odb
	@mkdir -p $(@D)
	cp $(OUT)/6_final.v $@

# the kit ships one extraction rule set, so one parasitics file serves both corners
$(VIEWS)/mpc.spef: $(OUT)/6_final.odb
	@mkdir -p $(@D)
	cp $(OUT)/6_final.spef $@

$(VIEWS)/mpc.gds: $(OUT)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# technology set-up as run
$(TECH_LISTS): $(VIEWS)/tech/%.txt: $(TECH)/dont_use.txt
	@mkdir -p $(@D)
	cp $(TECH)/$*.txt $@

$(VIEWS)/tech/techsetup.tcl: scripts/techsetup.tcl
$(VIEWS)/rc_fit/rc_fit.tcl: flow/rc_fit.tcl
$(VIEWS)/rc_fit/fit.tcl: scripts/rc_fit/fit.tcl
$(VIEWS)/rc_fit/wire_delay.tcl: scripts/rc_fit/wire_delay.tcl
$(VIEWS)/stage_margins/stage_margins.csv: flow/stage_margins.csv
$(VIEWS)/stage_margins/margins.py: scripts/stage_margins/margins.py
$(VIEWS)/stage_margins/stage_slack.tcl: scripts/stage_margins/stage_slack.tcl
$(VIEW_COPIES):
	@mkdir -p $(@D)
	cp $< $@

# read-back checks
# every check runs even when another fails, and the target fails if any did
VIEW_CHECK_ENV = FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) NUM_THREADS=$(NUM_CORES)
views-check: views
	$(VIEW_CHECK_ENV) scripts/views/check.sh $(VIEWS) $(VIEWS)/checks

# each check must fail on a view broken on purpose
test-views: views
	$(VIEW_CHECK_ENV) tests/views/run.sh $(VIEWS) $(VIEWS)/test

.DEFAULT_GOAL := $(views_default_goal)
