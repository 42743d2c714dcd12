# rxeq build, test and sign-off
SHELL := /bin/bash
.DELETE_ON_ERROR:

PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8
LEVELS := rxeq_channel rxeq_top

.PHONY: all cases bench xcheck powerup proof mutants early ci signoff clean help
all: rxeq_top-place

help:
	@echo "make ci        checks that CI runs (about 20 minutes)"
	@echo "make bench     both testbenches on the RTL"
	@echo "make signoff   every level from a clean checkout to sign-off (hours)"
	@echo "make handoff   hand-off views of the routed levels, each read back"

# Reference model cases
cases:
	$(PYTHON) -m model.make_cases

# Testbenches, coverage and mutants through the sign-off command
bench:
	$(SIGNOFF) run signoff/rxeq_channel.toml --only lock,design,bench --out build/ci/bench_channel
	$(SIGNOFF) run signoff/rxeq_top.toml --only lock,design,bench --out build/ci/bench_top

mutants:
	$(SIGNOFF) run signoff/rxeq_channel.toml -j $(JOBS) --only mutants --out build/ci/mutants_channel
	$(SIGNOFF) run signoff/rxeq_top.toml -j $(JOBS) --only mutants --out build/ci/mutants_top

# Four-state check of control outputs after reset
xcheck:
	bash scripts/xcheck.sh

# Configuration link from a power-up state with a stale exported pointer
powerup:
	sh scripts/powerup.sh

# Proof that the averager never sees a shot flag without its valid flag,
# from any start state once three edges have passed
proof:
	@mkdir -p build/proof
	cd tb/proof && sby -f -d ../../build/proof/shot_valid shot_valid.sby

include flow/flow.mk
include flow/checks.mk
include flow/scan.mk
include flow/handoff.mk

# Both levels to GDS, the sign-off command and the project's own checks
signoff:
	JOBS=$(JOBS) bash scripts/signoff.sh

# Landing checks
ci:
	bash scripts/ci.sh
