PACK_TEST_BUILD := build/tb/pack
PACK_TEST_SOURCES := rtl/pkg/mpc_pkg.sv tests/pack/mpc_pack_unit.sv tests/pack/mpc_pack_loop.sv tests/pack/mpc_pack_tb.sv

# leave the default goal to the top makefile
pack_default_goal := $(.DEFAULT_GOAL)

TESTS += pack-test

.PHONY: pack-test
pack-test:
	@mkdir -p $(PACK_TEST_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 -y rtl \
		--top-module mpc_pack_tb -o mpc_pack_tb --Mdir $(PACK_TEST_BUILD) $(PACK_TEST_SOURCES)
	$(PACK_TEST_BUILD)/mpc_pack_tb

.DEFAULT_GOAL := $(pack_default_goal)
