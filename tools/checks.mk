# ============================================================================
# checks.mk : reset, scan and clock tree checks
# ============================================================================
#
# Included by the project's Makefile after tools.mk, whose folders and flow
# call it uses. Each target exits non-zero on a miss.
#
#   make xcheck          four-state run of the RTL from an unknown start (Poppy)
#   make xcheck-netlist  the same on the synthesized netlist
#   make scan-check      chain trace and shift run of the placed netlist (Poppy)
#   make scan-check-final the same on the routed netlist (Poppy)
#   make clock-report    clock tree by mode and corner, routed database (laypnr)
#   make final-checks    layout targets of the routed DEF (laypnr)
#   make floorplan-check floorplan targets of the floorplan database (laypnr)
#   make b0-xcheck ... b0-final-checks  the same checks on B0 (see below)
#   make fault-turned-macro  an SRAM of the floorplan database turned, in place

CHECKS = $(FLOW_ROOT)/tools

# AS_BUILT=1 runs a check on its input as it stands and builds nothing. The
# sign-off's planted faults need this, since their copy of the project holds
# only the files that they read.
built = $(if $(AS_BUILT),,$(1))

.PHONY: xcheck xcheck-netlist scan-check scan-check-final clock-report final-checks floorplan-check

xcheck:
	$(CHECKS)/xcheck.sh --dir $(BUILD)/xcheck/rtl

xcheck-netlist: $(SYNTH_DIR)/ilkley_cip.v
	$(CHECKS)/xcheck.sh --netlist $< --dir $(BUILD)/xcheck/synth

# The placed netlist is written beside its DEF, with the chains stitched.
scan-check: $(VIEWS)/3_place.def
	$(CHECKS)/scan.sh $(VIEWS)/3_place.v --dir $(BUILD)/scan

# the same on the routed netlist, written beside the final DEF
scan-check-final: $(call built,$(VIEWS)/6_final.def)
	$(CHECKS)/scan.sh $(VIEWS)/6_final.v --dir $(BUILD)/scan-final

# CLOCK_STAGE names a stage after the tree and routing whose database and
# extracted parasitics sit in the flow's results. CLOCK_DEF, if given, is
# read in place of that database.
CLOCK_STAGE ?= 6_final
CLOCK_INPUT  = $(if $(CLOCK_DEF),CLOCK_DEF=$(abspath $(CLOCK_DEF)),CLOCK_DB=$(RESULTS)/$(CLOCK_STAGE).odb)

clock-report: $(call built,$(if $(CLOCK_DEF),$(CLOCK_DEF),$(RESULTS)/$(CLOCK_STAGE).odb))
	@mkdir -p $(REPORTS)
	$(RUN) $(CLOCK_INPUT) CLOCK_SPEF=$(RESULTS)/$(CLOCK_STAGE).spef CLOCK_REPORT=$(REPORTS)/clock_report.txt \
	  CLOCK_WORK_DIR=$(REPORTS)/clock_report RUN_SCRIPT=$(FLOW_ROOT)/flow/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_report
	@grep -q '^CLOCK REPORT PASS' $(REPORTS)/clock_report.txt

# FINAL_DEF may name another routed layout, such as a respin's.
FINAL_DEF ?= $(VIEWS)/6_final.def

final-checks: $(call built,$(FINAL_DEF))
	@mkdir -p $(REPORTS)
	$(RUN) FINAL_DEF=$(abspath $(FINAL_DEF)) FINAL_WORK_DIR=$(REPORTS)/check_final RUN_SCRIPT=$(FLOW_ROOT)/flow/check_final.tcl \
	  RUN_LOG_NAME_STEM=check_final > $(REPORTS)/check_final.txt; status=$$?; \
	  grep -E '^[a-z-]+ +(pass|FAIL) |^check_final|ERROR' $(REPORTS)/check_final.txt; exit $$status

# the floorplan part of the placement checks alone
floorplan-check: $(call built,$(RESULTS)/2_floorplan.odb)
	$(RUN) CHECK_STAGE=floorplan CHECK_DB=$(RESULTS)/2_floorplan.odb \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# ------------------------------------------------------------------ B0

# The checks that apply to the respin, each with its results under build/b0.
# The four-state run takes the patched RTL and the gate check the patched
# copy of design and bench, from its own script in that copy. The others
# read B0's routed views, and b0-equivalence (b0.mk) compares B0's routed
# netlist with the patched RTL. The placed-netlist scan run and the
# floorplan checks stay with A0, since B0 keeps A0's placement (sign-off's
# frozen placement item).
B0_OWN_CHECKS = b0-xcheck b0-gate-check b0-scan-check-final b0-clock-report b0-final-checks b0-frozen-m1 \
                b0-equivalence
B0_REPORTS    = $(B0)/reports

.PHONY: $(B0_OWN_CHECKS)

b0-xcheck: $(call built,$(B0)/design.json)
	$(CHECKS)/xcheck.sh --rtl $(B0_SRC) --dir $(B0)/xcheck

b0-gate-check: $(call built,$(B0)/design.json)
	$(B0_SRC)/tests/gates/run.sh $(B0)/gates

b0-scan-check-final: $(call built,$(B0_VIEWS)/6_final.def)
	$(CHECKS)/scan.sh $(B0_VIEWS)/6_final.v --dir $(B0)/scan-final

b0-clock-report: $(call built,$(B0_VIEWS)/6_final.def)
	@mkdir -p $(B0_REPORTS)
	$(B0_ORFS) run CLOCK_DEF=$(B0_VIEWS)/6_final.def CLOCK_SPEF=$(B0_VIEWS)/6_final.spef \
	  CLOCK_REPORT=$(B0_REPORTS)/clock_report.txt CLOCK_WORK_DIR=$(B0_REPORTS)/clock_report \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_report
	@grep -q '^CLOCK REPORT PASS' $(B0_REPORTS)/clock_report.txt

b0-final-checks: $(call built,$(B0_VIEWS)/6_final.def)
	@mkdir -p $(B0_REPORTS)
	$(B0_ORFS) run FINAL_DEF=$(B0_VIEWS)/6_final.def FINAL_WORK_DIR=$(B0_REPORTS)/check_final \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/check_final.tcl RUN_LOG_NAME_STEM=check_final > $(B0_REPORTS)/check_final.txt; \
	  status=$$?; grep -E '^[a-z-]+ +(pass|FAIL) |^check_final|ERROR' $(B0_REPORTS)/check_final.txt; exit $$status

# M1 mask against A0's routed DEF. It stands in for sign-off's frozen M1
# item, which counts the M1 enclosure of every new V1 via as a change.
B0_M1_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
             $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)

b0-frozen-m1: $(call built,$(B0_VIEWS)/6_final.def) $(call built,$(B0)/a0_final.def)
	@mkdir -p $(B0_REPORTS)
	python3 $(FLOW_ROOT)/flow/frozen_m1.py $(B0)/a0_final.def $(B0_VIEWS)/6_final.def $(B0_M1_LEFS) \
	  | tee $(B0_REPORTS)/frozen_m1.txt; exit $${PIPESTATUS[0]}

# ------------------------------------------------------------------ planted faults

# The first transpose SRAM of the floorplan database, turned about its centre
.PHONY: fault-turned-macro
fault-turned-macro:
	FAULT_DB=$(RESULTS)/2_floorplan.odb FAULT_MASTER=fakeram_256x64 FAULT_ORIENT=R180 \
	  $(LAYPNR) -threads 1 -exit $(FLOW_ROOT)/tests/faults/turn_macro.tcl

# every tool that the build calls is on the path
.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) poppy; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
