# ============================================================================
# Makefile : build, check and sign off Ilkley-CIP
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 8

include tools/tools.mk
include tools/checks.mk

CONFIG   = signoff/ilkley_cip.toml
SIGNOFF ?= signoff

.PHONY: all bench early ci signoff clean picture
all: place

# ------------------------------------------------------------------ function

# The bench, its design description and the lock, as CI runs them.
bench:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants --out $(BUILD)/signoff/bench

# Constraints and taps of the placed design before routing.
early: $(VIEWS)/3_place.def
	$(SIGNOFF) run $(CONFIG) --early $(VIEWS)/3_place.def --out $(BUILD)/signoff/early

# ------------------------------------------------------------------ CI

ci: bench ci-place early

# ------------------------------------------------------------------ sign-off

signoff: place
	$(SIGNOFF) run $(CONFIG)

clean:
	rm -rf $(BUILD)/*

# ------------------------------------------------------------------ pictures

picture: $(VIEWS)/3_place.def
	python3 flow/picture.py $< doc/images/ilkley_cip_place.png $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_[RL]_1x_220121a.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
