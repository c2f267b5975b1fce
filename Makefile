SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PYTHON_EXE ?= python3
LANES ?= 4

OUT := build/mpc
TECH := build/tech
STAMPS := build/flow/stamps
ORFS_WORK := build/flow/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/mpc/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/mpc/base

ASAP7_USE_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)
VERILOG_FILES := rtl/pkg/mpc_pkg.sv $(sort $(wildcard rtl/*.sv))
SDC := constraints/mpc_func.sdc
FLOW_SETUP := flow/setup.tcl flow/settings.tcl $(SDC) $(TECH)/dont_use.txt $(TECH)/clock_cells.txt
HOLD_SETUP := flow/hold_cells.tcl $(TECH)/hold_cells.txt

# stage logs from placement on carry the wall-clock time of each line, for the run records
STAMP_LOG = gawk '{ print strftime("%T"), $$0; fflush() }'

OPENROAD = MPC_OUT=$(OUT) TECH_DIR=$(TECH) MPC_SDC=$(SDC) NUM_THREADS=$(NUM_CORES) openroad -no_init -exit

TESTS :=

include $(wildcard mk/*.mk)

.PHONY: all tech synth floorplan pdn sources gpl place cts grt route eco final gds image image-final early check-floorplan test-check-floorplan test clean-flow FORCE
all: place

# content stamps
# a stage's stamp is rewritten only when the hash of its inputs changes, so a touched file alone reruns nothing
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo "$(HASH_VARS_$*)"; sha256sum $(HASH_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# technology set-up
HASH_INPUTS_tech = scripts/techsetup.tcl $(FLOW_HOME)/platforms/asap7/config.mk
HASH_VARS_tech = $(ASAP7_USE_VT)
$(STAMPS)/tech.hash: $(HASH_INPUTS_tech)
tech: $(TECH)/dont_use.txt
$(TECH)/dont_use.txt: $(STAMPS)/tech.hash
	TECH_DIR=$(TECH) ASAP7_USE_VT="$(ASAP7_USE_VT)" openroad -no_init -exit scripts/techsetup.tcl

# the set-up writes every list in the same run
$(TECH)/clock_cells.txt $(TECH)/hold_cells.txt $(TECH)/slvt_cap.txt: $(TECH)/dont_use.txt ;

# synthesis
# the kit makefile names the netlist and its constraints as two targets of one recipe, so under -j it ran yosys twice at once
# synthesis reads only the clock periods from the constraints, so exceptions and port budgets don't rerun it
HASH_INPUTS_synth = $(VERILOG_FILES) flow/config.mk $(TECH)/dont_use.txt
HASH_VARS_synth = LANES=$(LANES) $(shell grep '^create_clock' $(SDC))
$(STAMPS)/synth.hash: $(HASH_INPUTS_synth)
ORFS = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ORFS_WORK)) \
	NUM_CORES=$(NUM_CORES) LANES=$(LANES) DONT_USE_CELLS="$$(tr '\n' ' ' < $(TECH)/dont_use.txt)"
synth: $(OUT)/1_synth.v
$(OUT)/1_synth.v: $(STAMPS)/synth.hash | $(TECH)/dont_use.txt
	@mkdir -p $(OUT)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(OUT)/1_synth_stat.txt

# floorplan
HASH_INPUTS_floorplan = $(OUT)/1_synth.v flow/floorplan.tcl $(FLOW_SETUP)
$(STAMPS)/floorplan.hash: $(HASH_INPUTS_floorplan)
floorplan: $(OUT)/2_floorplan.odb
$(OUT)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	MPC_NETLIST=$(OUT)/1_synth.v $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(OUT)/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

# power grid
HASH_INPUTS_pdn = $(OUT)/2_floorplan.odb flow/pdn.tcl $(FLOW_SETUP)
$(STAMPS)/pdn.hash: $(HASH_INPUTS_pdn)
pdn: $(OUT)/3_pdn.odb
$(OUT)/3_pdn.odb: $(STAMPS)/pdn.hash
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(OUT)/3_pdn.log; test $${PIPESTATUS[0]} -eq 0

# feed points for the drop check
# the committed copy in signoff/ must equal the one from the current grid
sources: $(OUT)/power_sources.toml
	cmp $< signoff/mpc.sources.toml || { echo "signoff/mpc.sources.toml differs from the grid: copy $< there"; exit 1; }
$(OUT)/power_sources.toml: $(OUT)/3_pdn.odb scripts/power_sources.tcl flow/settings.tcl
	MPC_SOURCES_ODB=$< MPC_SOURCES=$@ $(OPENROAD) scripts/power_sources.tcl

# global placement with scan
HASH_INPUTS_gpl = $(OUT)/3_pdn.odb flow/global_place.tcl flow/scan_replace.tcl flow/scan_stitch.tcl $(FLOW_SETUP)
$(STAMPS)/gpl.hash: $(HASH_INPUTS_gpl)
gpl: $(OUT)/4_1_global_place.odb
	MPC_CHECK_ODB=$< MPC_CHECK_LEGALISE=1 $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(OUT)/4_1_check.log; test $${PIPESTATUS[0]} -eq 0
$(OUT)/4_1_global_place.odb: $(STAMPS)/gpl.hash
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(OUT)/4_1_global_place.log; test $${PIPESTATUS[0]} -eq 0

# placement
HASH_INPUTS_place = $(OUT)/4_1_global_place.odb flow/place.tcl flow/rc_fit.tcl flow/stage_margin.tcl flow/stage_margins.csv $(FLOW_SETUP)
$(STAMPS)/place.hash: $(HASH_INPUTS_place)
place: check-floorplan
$(OUT)/4_place.odb: $(STAMPS)/place.hash
	$(OPENROAD) flow/place.tcl 2>&1 | $(STAMP_LOG) | tee $(OUT)/4_place.log; test $${PIPESTATUS[0]} -eq 0

# clock trees
HASH_INPUTS_cts = $(OUT)/4_place.odb flow/cts.tcl flow/bank_clock.tcl $(HOLD_SETUP) flow/rc_fit.tcl flow/stage_margin.tcl flow/stage_margins.csv $(FLOW_SETUP)
$(STAMPS)/cts.hash: $(HASH_INPUTS_cts)
cts: $(OUT)/5_1_cts.odb
$(OUT)/5_1_cts.odb: $(STAMPS)/cts.hash
	$(OPENROAD) flow/cts.tcl 2>&1 | $(STAMP_LOG) | tee $(OUT)/5_1_cts.log; test $${PIPESTATUS[0]} -eq 0

# global route
HASH_INPUTS_grt = $(OUT)/5_1_cts.odb flow/global_route.tcl $(HOLD_SETUP) flow/rc_fit.tcl flow/stage_margin.tcl flow/stage_margins.csv $(FLOW_SETUP)
$(STAMPS)/grt.hash: $(HASH_INPUTS_grt)
grt: $(OUT)/5_2_global_route.odb
$(OUT)/5_2_global_route.odb: $(STAMPS)/grt.hash
	$(OPENROAD) flow/global_route.tcl 2>&1 | $(STAMP_LOG) | tee $(OUT)/5_2_global_route.log; test $${PIPESTATUS[0]} -eq 0

# detailed route and fill
HASH_INPUTS_route = $(OUT)/5_2_global_route.odb flow/route.tcl $(FLOW_SETUP)
$(STAMPS)/route.hash: $(HASH_INPUTS_route)
route: $(OUT)/5_3_route.odb
$(OUT)/5_3_route.odb: $(STAMPS)/route.hash
	$(OPENROAD) flow/route.tcl 2>&1 | $(STAMP_LOG) | tee $(OUT)/5_3_route.log; test $${PIPESTATUS[0]} -eq 0

# eco on the routed database, in rounds until one finds nothing to repair
# each round extracts its input and judges it; a round that finds nothing copies its input and ends the stage, and one that
# finds a miss repairs it and routes what it changed, so the next round reads what that route left on the wires
# a round exits with status 3 when a pin has lost its access point, and runs again with that cell's nets cleared
# round 1 reads 5_3_route.odb and its extraction 5_4_eco_before.spef and writes 5_4_eco_1.odb under the file names 5_4_eco;
# round k reads 5_4_eco_(k-1).odb and 5_4_eco_(k-1).spef and writes 5_4_eco_k.odb under 5_4_eco_k
# the stage fails when round ECO_ROUNDS_MAX still repairs
ECO_ROUNDS_MAX ?= 6
HASH_VARS_eco = ECO_ROUNDS_MAX=$(ECO_ROUNDS_MAX)
HASH_INPUTS_eco = $(OUT)/5_3_route.odb flow/eco.tcl $(HOLD_SETUP) flow/extract.tcl flow/rc_fit.tcl $(FLOW_SETUP)
$(STAMPS)/eco.hash: $(HASH_INPUTS_eco)
eco: $(OUT)/5_4_eco.odb
$(OUT)/5_4_eco.odb: $(STAMPS)/eco.hash
	rm -f $@ $(OUT)/5_4_eco_*.odb $(OUT)/5_4_eco*_access.txt
	in=5_3_route.odb; spef=5_4_eco_before.spef; \
	for round in $$(seq 1 $(ECO_ROUNDS_MAX)); do \
	  tag=5_4_eco; test $$round -eq 1 || tag=5_4_eco_$$round; result=5_4_eco_$$round.odb; \
	  MPC_EXTRACT_ODB=$(OUT)/$$in MPC_EXTRACT_SPEF=$(OUT)/$$spef $(OPENROAD) flow/extract.tcl 2>&1 | tee $(OUT)/$${tag}_extract.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	  rm -f $(OUT)/$$tag.log; status=3; \
	  for attempt in 1 2 3 4; do \
	    MPC_ECO_IN=$$in MPC_ECO_SPEF=$$spef MPC_ECO_OUT=$$result MPC_ECO_TAG=$$tag $(OPENROAD) flow/eco.tcl 2>&1 | $(STAMP_LOG) | tee -a $(OUT)/$$tag.log; \
	    status=$${PIPESTATUS[0]}; test $$status -eq 3 || break; \
	  done; \
	  test $$status -ne 3 || { echo "eco: detailed route stopped on DRT-1231 in every attempt of $$tag"; exit 1; }; \
	  test $$status -eq 0 || exit $$status; \
	  test -s $(OUT)/$$result || { echo "eco: round $$round wrote no $$result"; exit 1; }; \
	  if grep -q 'eco: nothing to repair' $(OUT)/$$tag.log; then \
	    echo "eco: round $$round found nothing to repair"; cp $(OUT)/$$result $@; exit 0; \
	  fi; \
	  in=$$result; spef=5_4_eco_$$round.spef; \
	done; \
	echo "eco: round $(ECO_ROUNDS_MAX) still found misses to repair, and no round after it judged its route"; exit 1

# extraction and final views
HASH_INPUTS_final = $(OUT)/5_4_eco.odb flow/finish.tcl $(FLOW_SETUP)
$(STAMPS)/final.hash: $(HASH_INPUTS_final)
final: $(OUT)/6_final.odb
$(OUT)/6_final.odb: $(STAMPS)/final.hash
	$(OPENROAD) flow/finish.tcl 2>&1 | $(STAMP_LOG) | tee $(OUT)/6_final.log; test $${PIPESTATUS[0]} -eq 0

# gds
# klayout reads the lefs named in the technology file relative to the def's folder
KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
KIT_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds: $(OUT)/6_final.gds
$(OUT)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KIT_LEFS) --reference-dir $(OUT)
# the banks are abstracts with no layout of their own
$(OUT)/6_final.gds: $(OUT)/6_final.odb $(OUT)/klayout.lyt
	rm -f $@
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mpc -rd in_def=$(OUT)/6_final.def -rd in_files="$(KIT_GDS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(OUT)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(OUT)/6_gds.log; test $${PIPESTATUS[0]} -eq 0
	test -s $@

# layout picture
# a script error leaves the headless gui waiting for input, so the session is time-boxed
image: $(OUT)/4_place.png
$(OUT)/4_place.png: $(OUT)/4_place.odb scripts/layout_image.tcl
	rm -f $@
	MPC_IMAGE_ODB=$< MPC_IMAGE=$@ MPC_IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen timeout 300 openroad -gui -no_init -threads $(NUM_CORES) scripts/layout_image.tcl
	convert $@ -colors 16 PNG8:$@

# the final picture shows the routing too
image-final: $(OUT)/6_final.png
$(OUT)/6_final.png: $(OUT)/6_final.odb scripts/layout_image.tcl
	rm -f $@
	MPC_IMAGE_ODB=$< MPC_IMAGE=$@ MPC_IMAGE_WIDTH=800 MPC_IMAGE_WIRES=1 QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_init -threads $(NUM_CORES) scripts/layout_image.tcl
	convert $@ -colors 16 PNG8:$@

# checks
check-floorplan: $(OUT)/4_place.odb
	MPC_CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(OUT)/4_check.log; test $${PIPESTATUS[0]} -eq 0

EARLY_ODB ?= $(OUT)/4_place.odb
early: $(EARLY_ODB)
	signoff run signoff/mpc.toml --early $(EARLY_ODB)

TESTS += test-check-floorplan
test-check-floorplan: $(OUT)/4_1_global_place.odb
	OUT=$(OUT) TECH=$(TECH) SDC=$(SDC) NUM_CORES=$(NUM_CORES) tests/check_floorplan/run.sh $<

# the tests share no output folder, so they run side by side while synthesis holds one thread
TEST_JOBS ?= 4
test:
	$(MAKE) -j$(TEST_JOBS) --output-sync=target $(TESTS)

clean-flow:
	rm -rf $(OUT) $(TECH) $(STAMPS) $(ORFS_WORK)
