SIGNOFF_CORES ?= 8
SIGNOFF_OUT := build/signoff

# leave the default goal to the top makefile
signoff_default_goal := $(.DEFAULT_GOAL)

TESTS += gpl signoff-function signoff-early

.PHONY: signoff-function signoff-early signoff

# lock, design, bench, coverage and mutants need only the sources
signoff-function:
	signoff run signoff/mpc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function

# constraints and taps on the globally placed database
signoff-early: $(OUT)/4_1_global_place.odb
	signoff run signoff/mpc.toml --early $< -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/early

# the whole design to gds, then the sign-off command and, beside it, the project's own checks
# every part runs even when another fails, and the target fails if any did
# the command's output goes to its log and is printed once it ends
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, to be committed
SIGNOFF_CHECKS ?=
SIGNOFF_FLAGS ?=
signoff: $(OUT)/6_final.gds
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	signoff run signoff/mpc.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mpc > $(SIGNOFF_OUT)/mpc.log 2>&1 & command=$$!; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || status=1; done; \
	wait $$command || status=1; \
	cat $(SIGNOFF_OUT)/mpc.log; \
	exit $$status

.DEFAULT_GOAL := $(signoff_default_goal)
