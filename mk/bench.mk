FIFO_TEST_BUILD := build/tb/fifo
FIFO_TEST_SOURCES := rtl/pkg/mpc_pkg.sv tests/fifo/mpc_fifo_loop.sv tests/fifo/mpc_fifo_tb.sv

# leave the default goal to the top makefile
bench_default_goal := $(.DEFAULT_GOAL)

TESTS += fifo-test

.PHONY: fifo-test
fifo-test:
	@mkdir -p $(FIFO_TEST_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 -y rtl \
		--top-module mpc_fifo_tb -o mpc_fifo_tb --Mdir $(FIFO_TEST_BUILD) $(FIFO_TEST_SOURCES)
	$(FIFO_TEST_BUILD)/mpc_fifo_tb

# the block with its own clock gate model, driven by the bench's fetch engine and display
ENVELOPE_TEST_BUILD ?= build/tb/envelope
ENVELOPE_TEST_SOURCES := $(VERILOG_FILES) rtl/model/fakeram_256x128.sv tests/envelope/cell_models.sv \
	model/mpc_model_pkg.sv tb/mpc_tb_pkg.sv tb/mpc_if.sv tb/mpc_bench_pkg.sv \
	tests/envelope/mpc_envelope_pkg.sv tests/envelope/mpc_envelope_tb.sv

TESTS += envelope-test

.PHONY: envelope-test
envelope-test:
	@mkdir -p $(ENVELOPE_TEST_BUILD)
	verilator --binary --timing --timescale 1ns/100fs -Wno-fatal -Wno-lint -Wno-style -j 4 \
		--top-module mpc_envelope_tb -o mpc_envelope_tb --Mdir $(ENVELOPE_TEST_BUILD) $(ENVELOPE_TEST_SOURCES) \
		> $(ENVELOPE_TEST_BUILD)/build.log 2>&1 || { grep '%Error' $(ENVELOPE_TEST_BUILD)/build.log | head; exit 1; }
	tests/envelope/run.sh $(ENVELOPE_TEST_BUILD)/mpc_envelope_tb $(ENVELOPE_TEST_BUILD)

.DEFAULT_GOAL := $(bench_default_goal)
