# ============================================================================
# Makefile : build, check and sign off Ilkley-CIP
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 8

include tools/tools.mk
include tools/checks.mk

CONFIG   = signoff/ilkley_cip.toml
SIGNOFF ?= signoff

.PHONY: all bench gate-check early ci signoff own-checks clean picture
all: place

# ------------------------------------------------------------------ function

# The bench, its design description, mutants, coverage and the lock, as CI
# runs them.
bench:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

# Gated clocks around the bench, with a probe in every clock gate cell.
gate-check:
	tests/gates/run.sh $(BUILD)/gates

# Constraints and taps of the placed design before routing.
early: $(VIEWS)/$(PLACED_STAGE).def
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --early $(VIEWS)/$(PLACED_STAGE).def --out $(BUILD)/signoff/early

# ------------------------------------------------------------------ CI

ci:
	.ci/run

# ------------------------------------------------------------------ sign-off

# Every result from the checkout to the GDS, the sign-off command on it, and
# the project's own checks. An own check's miss fails the target unless
# signoff/pending lists it under the check's name.
OWN_CHECKS = xcheck gate-check scan-check-final clock-report final-checks

signoff: final
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --out $(BUILD)/signoff/full
	$(MAKE) --no-print-directory own-checks

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/$$check.log 2>&1; then \
	    echo "own check $$check: pass"; \
	  elif grep -q "^$$check " signoff/pending; then \
	    echo "own check $$check: miss, listed in signoff/pending"; \
	  else \
	    echo "own check $$check: miss, not listed (see $(BUILD)/$$check.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/*

# ------------------------------------------------------------------ pictures

picture: $(VIEWS)/6_final.def
	python3 flow/picture.py $< doc/images/ilkley_cip_layout.png \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_[RL]_1x_220121a.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
