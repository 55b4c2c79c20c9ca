# ============================================================================
# Makefile : build, check and sign off Ilkley-CIP
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 8

include tools/tools.mk
include tools/checks.mk

CONFIG    = signoff/ilkley_cip.toml
CONFIG_B0 = signoff/ilkley_cip_b0.toml
SIGNOFF ?= signoff

.PHONY: all bench gate-check early ci signoff signoff-a0 signoff-b0 own-checks clean picture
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

# Every result from the checkout to the GDS of both revisions, the sign-off
# command on each, and the project's own checks. A0 comes first, since B0 is
# built on its routed database in the same build folder. Once A0 is built
# each revision runs to its end whatever the other gives, and a miss of
# either fails the target. An own check's miss fails unless signoff/pending
# lists it under the check's name.
OWN_CHECKS = xcheck gate-check scan-check-final clock-report final-checks

signoff: final
	@mkdir -p $(BUILD)/signoff && rm -f $(BUILD)/signoff/missed
	$(MAKE) --no-print-directory signoff-a0 || echo A0 >> $(BUILD)/signoff/missed
	$(MAKE) --no-print-directory signoff-b0 || echo B0 >> $(BUILD)/signoff/missed
	@! test -s $(BUILD)/signoff/missed || { echo "missed:" $$(cat $(BUILD)/signoff/missed); exit 1; }

# The sign-off command's exit status is kept in a file, so that the own
# checks run after a failed sign-off too, and so that make -n, which runs
# every line that calls make, never starts the command.
signoff-a0: final
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --out $(BUILD)/signoff/full; echo $$? > $(BUILD)/signoff/full.exit
	$(MAKE) --no-print-directory own-checks
	@exit $$(cat $(BUILD)/signoff/full.exit)

# The respin's own checks are those of A0 on its patched sources and routed
# views (B0_OWN_CHECKS).
signoff-b0: b0-final
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(CONFIG_B0) -j $(THREADS) --out $(BUILD)/signoff/b0-full; echo $$? > $(BUILD)/signoff/b0-full.exit
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(B0_OWN_CHECKS)"
	@exit $$(cat $(BUILD)/signoff/b0-full.exit)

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
