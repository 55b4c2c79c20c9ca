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

CHECKS = $(FLOW_ROOT)/tools

.PHONY: xcheck xcheck-netlist scan-check scan-check-final clock-report final-checks

xcheck:
	$(CHECKS)/xcheck.sh --dir $(BUILD)/xcheck/rtl

xcheck-netlist: $(SYNTH_DIR)/ilkley_cip.v
	$(CHECKS)/xcheck.sh --netlist $< --dir $(BUILD)/xcheck/synth

# The placed netlist is written beside its DEF, with the chains stitched.
scan-check: $(VIEWS)/3_place.def
	$(CHECKS)/scan.sh $(VIEWS)/3_place.v --dir $(BUILD)/scan

# the same on the routed netlist, written beside the final DEF
scan-check-final: $(VIEWS)/6_final.def
	$(CHECKS)/scan.sh $(VIEWS)/6_final.v --dir $(BUILD)/scan-final

# CLOCK_STAGE names a stage after the tree and routing whose database and
# extracted parasitics sit in the flow's results.
CLOCK_STAGE ?= 6_final

clock-report: $(RESULTS)/$(CLOCK_STAGE).odb
	@mkdir -p $(REPORTS)
	$(RUN) CLOCK_DB=$< CLOCK_SPEF=$(RESULTS)/$(CLOCK_STAGE).spef CLOCK_REPORT=$(REPORTS)/clock_report.txt \
	  CLOCK_WORK_DIR=$(REPORTS)/clock_report RUN_SCRIPT=$(FLOW_ROOT)/flow/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_report
	@grep -q '^CLOCK REPORT PASS' $(REPORTS)/clock_report.txt

# FINAL_DEF may name another routed layout, such as a respin's.
FINAL_DEF ?= $(VIEWS)/6_final.def

final-checks: $(FINAL_DEF)
	@mkdir -p $(REPORTS)
	$(RUN) FINAL_DEF=$(abspath $<) FINAL_WORK_DIR=$(REPORTS)/check_final RUN_SCRIPT=$(FLOW_ROOT)/flow/check_final.tcl \
	  RUN_LOG_NAME_STEM=check_final > $(REPORTS)/check_final.txt; status=$$?; \
	  grep -E '^[a-z-]+ +(pass|FAIL) |^check_final|ERROR' $(REPORTS)/check_final.txt; exit $$status

# every tool that the build calls is on the path
.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) poppy; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
