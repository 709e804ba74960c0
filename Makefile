# Cambrils-VPERM build and checks. `make ci` is the test command.

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci ci-function ci-flow proofs model bench bench-lg xcheck mutants coverage budgets budgets-check early help

all: ci

include flow/vperm_lg.mk
include flow/vperm.mk
include flow/signoff.mk
include flow/handoff.mk

# FUNCTION
proofs:
	python3 model/prove_routing.py

model:
	$(MAKE) -C model model

bench:
	signoff run signoff/vperm.toml --only lock,design,bench --out build/signoff/bench-vperm

bench-lg:
	signoff run signoff/vperm_lg.toml --only lock,design,bench --out build/signoff/bench-vperm_lg

xcheck:
	bash tb/xcheck/run.sh

mutants:
	signoff run signoff/vperm.toml --only mutants -j 6 --out build/signoff/mutants-vperm

coverage:
	signoff run signoff/vperm.toml --only coverage -j 6 --out build/signoff/coverage-vperm

# PARTITION BUDGETS
# The partition's port delays, in its constraints and its sign-off configuration, are written
# from the budget table.
budgets:
	tclsh scripts/budget_table.tcl

budgets-check:
	tclsh scripts/budget_table.tcl check

# EARLY SIGN-OFF
early: lg-early top-early

# CI
# The checks of the function and the flow run side by side, each in order: the mutants take 6
# threads and the partition's placement 4. Each stream runs with -j 1, because the flow's own
# stage targets depend on their order on make's command line.
ci:
	$(MAKE) -j 2 --output-sync=target ci-function ci-flow

ci-function:
	$(MAKE) -j 1 budgets-check proofs bench bench-lg xcheck mutants coverage

ci-flow:
	$(MAKE) -j 1 lg-place lg-check lg-early top-early top-check
