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
