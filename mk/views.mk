VIEWS := build/views
VIEWS_OPENROAD = MPC_OUT=$(OUT) NUM_THREADS=$(NUM_CORES) openroad -no_init -exit

# leave the default goal to the top makefile
views_default_goal := $(.DEFAULT_GOAL)

.PHONY: views

# hand-off views of the final database
views: $(VIEWS)/mpc.lef $(VIEWS)/mpc_ss.lib $(VIEWS)/mpc_ff.lib $(VIEWS)/mpc_func.sdc $(VIEWS)/mpc_shift.sdc \
	$(VIEWS)/mpc.v $(VIEWS)/mpc.spef $(VIEWS)/mpc.gds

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

$(VIEWS)/mpc.spef: $(OUT)/6_final.odb
	@mkdir -p $(@D)
	cp $(OUT)/6_final.spef $@

$(VIEWS)/mpc.gds: $(OUT)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

.DEFAULT_GOAL := $(views_default_goal)
