# Cambrils-VPERM build and checks. `make ci` is the test command.

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci proofs model bench bench-lg xcheck mutants early help

all: ci

include flow/vperm_lg.mk
include flow/vperm.mk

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
	signoff run signoff/vperm.toml --only mutants -j 8 --out build/signoff/mutants-vperm

# EARLY SIGN-OFF
early: lg-early top-early

# CI
ci: proofs bench bench-lg xcheck lg-place lg-check lg-early top-early top-check
