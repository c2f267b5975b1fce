GATECHECK := build/gatecheck
NETLIST ?= $(OUT)/6_final.v
GATE_CELLS := $(GATECHECK)/cells/asap7_cells.v
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# leave the default goal to the top makefile
gatesim_default_goal := $(.DEFAULT_GOAL)

# minutes each, so they run with the sign-off and not in make test
SIGNOFF_CHECKS += scan-shift xprop

.PHONY: scan-shift xprop test-scan-shift test-xprop

# cell models
# the kit ships rvt models only, so the lvt and slvt cells are renamed copies of them
# icarus runs no timing checks, so they are dropped and their delayed pins joined to the pins; their gates took a fifth of the run
# register outputs get 10 ps, since with no delay a flop behind a deeper clock branch samples its neighbour's new value
$(GATE_CELLS): mk/gatesim.mk
	@mkdir -p $(@D)
	@ls $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_*.v $(KIT_VERILOG)/empty.v > /dev/null
	for vt in R L SL; do \
		sed -e '/\/\/ Timing/,/endspecify/d' -e 's/delayed_\([A-Za-z]*\)/\1/g' \
			-e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/buf (\(QN\?\), /buf #0.01 (\1, /' \
			$(KIT_VERILOG)/asap7sc7p5t_*.v $(KIT_VERILOG)/empty.v || exit 1; \
	done > $@.new
	mv $@.new $@

# scan shift at 10 ns on every chain
scan-shift: $(GATE_CELLS)
	scripts/scan_shift/run.sh $(NETLIST) $(GATE_CELLS) $(GATECHECK)/scan_shift

# no unknown control output after reset
xprop: $(GATE_CELLS)
	scripts/xprop/run.sh $(NETLIST) $(GATE_CELLS) $(GATECHECK)/xprop

# each check fails on a netlist with one fault put in
test-scan-shift: $(GATE_CELLS)
	tests/scan_shift/run.sh $(NETLIST) $(GATE_CELLS) $(GATECHECK)/test_scan_shift

test-xprop: $(GATE_CELLS)
	tests/xprop/run.sh $(NETLIST) $(GATE_CELLS) $(GATECHECK)/test_xprop

.DEFAULT_GOAL := $(gatesim_default_goal)
