# ============================================================================
# tools.mk : synthesis, layout and equivalence on gatesyn, laypnr, eqcheck
# ============================================================================
#
# Included by the project's Makefile. A step reruns only when the content of
# its inputs changes: each keeps a SHA-256 stamp of what it reads, and the
# stamp file is rewritten only when that differs.
#
#   make synth          gatesyn netlist and cells by unit
#   make floorplan      layout flow to the floorplan (laypnr)
#   make place          layout flow through placement and its setup repair
#   make placed         layout flow to PLACED_STAGE, and its DEF
#   make cts            clock tree, timing repair after it
#   make global-route   global routing with its repair
#   make route          detailed routing, timing ECO and filler cells
#   make final          extraction, final DEF and GDS in build/views
#   make stage-report   setup at SS and hold at FF of STAGE
#   make place-checks   constraints, macros, supplies, floorplan and scan
#   make place-timing   setup timing by unit, functional mode, slow corner
#   make equivalence    eqcheck of the placed netlist against the RTL
#   make ci-place       synth, placed, place-checks and equivalence, as CI runs them
#   make handoff        GDS, LEF, Liberty, netlists, SPEF, SDC, pin order of
#                       each revision (make handoff-a0, make handoff-b0)

FLOW_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD     ?= $(FLOW_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8

GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
EQCHECK   ?= eqcheck

SYNTH_DIR  = $(BUILD)/synth
LAYOUT_DIR = $(BUILD)/layout
VIEWS      = $(BUILD)/views
STAMPS     = $(BUILD)/stamps
REPORTS    = $(BUILD)/reports
RESULTS    = $(LAYOUT_DIR)/results/asap7/ilkley_cip/base

# the shared package first, then the other packages, then every module
RTL_ALL    = $(sort $(shell cd $(FLOW_ROOT) && find rtl -name '*.sv'))
RTL_FILES ?= rtl/common/ilkley_pkg.sv \
             $(filter-out rtl/common/ilkley_pkg.sv,$(filter %_pkg.sv,$(RTL_ALL))) \
             $(filter-out %_pkg.sv,$(RTL_ALL))
SDC        = $(FLOW_ROOT)/flow/constraints/ilkley_cip.sdc
FLOW_CONFIG = $(FLOW_ROOT)/flow/config.mk

# slow corner, RVT and LVT, SRAM views last
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_FILES = $(foreach vt,R L,$(addprefix $(NLDM)/asap7sc7p5t_, \
                  AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                  OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                  SEQ_$(vt)VT_SS_nldm_220123.lib)) \
                $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeram_256x128.lib

# The placed netlist may hold SLVT cells from the placement's setup repair,
# so the equivalence check reads all three thresholds.
EQ_LIBERTY_FILES = $(LIBERTY_FILES) $(addprefix $(NLDM)/asap7sc7p5t_, \
                  AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz \
                  OA_SLVT_SS_nldm_211120.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz \
                  SEQ_SLVT_SS_nldm_220123.lib)

.PHONY: FORCE
FORCE:

# $(call content,STAMP,FILES,WORDS): rewrite STAMP only when the content of
# FILES or the words differ from the last run. The new hash goes to a file
# named by the shell's process, since CI runs several makes on one build.
define content
	@mkdir -p $(dir $(1))
	@new=$(1).$$$$.new; { echo '$(strip $(3))'; cd $(FLOW_ROOT) && cat $(2); } | sha256sum > $$new; \
	  if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

# ==================================================================== synthesis

.PHONY: synth
synth: $(SYNTH_DIR)/ilkley_cip.v

$(STAMPS)/synth.sha: FORCE
	$(call content,$@,$(RTL_FILES) tools/synth.tcl flow/constraints/ilkley_cip.sdc,$(RTL_FILES) $(LIBERTY_FILES))

$(SYNTH_DIR)/ilkley_cip.v: $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	cd $(FLOW_ROOT) && printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	cd $(FLOW_ROOT) && FLOW_HOME=$(FLOW_HOME) FLOW_ROOT=$(FLOW_ROOT) LIBERTY_FILES="$(LIBERTY_FILES)" THREADS=$(THREADS) \
	  $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_DIR)/files.f > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# ==================================================================== layout

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
         DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(LAYOUT_DIR) FLOW_ROOT=$(FLOW_ROOT) \
         SYNTH_NETLIST=$(SYNTH_DIR)/ilkley_cip.v OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
         SKIP_REPORT_METRICS=1 POST_DETAIL_ROUTE_TCL=$(FLOW_ROOT)/tools/clock_even.tcl

# $(call stage,NAME,UPSTREAM,HOOKS): run the flow's step NAME when the
# content of its upstream result, its hooks or the settings changes. The flow
# writes the constraints out once read, as flat lists of cells; the later
# steps read the constraints' own text instead, since the crossing's register
# sets and the port budgets follow the netlist.
define stage
$(STAMPS)/$(1).sha: $(2) FORCE
	$$(call content,$$@,$(2) $(3) flow/config.mk flow/constraints/ilkley_cip.sdc)

$(RESULTS)/$(1).odb: $(STAMPS)/$(1).sha
	$$(ORFS) do-$(1)
	$$(if $$(filter 1_synth 2_1_floorplan,$(1)),cp $$(SDC) $(RESULTS)/$(1).sdc)
endef


$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/ilkley_cip.v $(SDC)
	@mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/ilkley_cip.v $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc

$(eval $(call stage,1_synth,$(RESULTS)/1_2_yosys.v,))
$(eval $(call stage,2_1_floorplan,$(RESULTS)/1_synth.odb,flow/floorplan.tcl flow/scan_swap.tcl))
$(eval $(call stage,2_2_floorplan_macro,$(RESULTS)/2_1_floorplan.odb,flow/macros.tcl))
$(eval $(call stage,2_3_floorplan_tapcell,$(RESULTS)/2_2_floorplan_macro.odb,flow/spares.tcl flow/spare_reach.tcl))
$(eval $(call stage,2_4_floorplan_pdn,$(RESULTS)/2_3_floorplan_tapcell.odb,flow/pdn.tcl))
$(eval $(call stage,3_1_place_gp_skip_io,$(RESULTS)/2_4_floorplan_pdn.odb,flow/regions.tcl))
$(eval $(call stage,3_2_place_iop,$(RESULTS)/3_1_place_gp_skip_io.odb,flow/pins.tcl))
$(eval $(call stage,3_3_place_gp,$(RESULTS)/3_2_place_iop.odb,flow/scan_stitch.tcl))
$(eval $(call stage,3_4_place_resized,$(RESULTS)/3_3_place_gp.odb,))
$(eval $(call stage,3_5_place_dp,$(RESULTS)/3_4_place_resized.odb,))

# the flow's later steps read the floorplan under its stage name
$(RESULTS)/3_1_place_gp_skip_io.odb: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS) do-2_floorplan do-2_floorplan.sdc

# setup repair with ideal clocks, in a session of its own, then the placed
# design under its stage name
$(STAMPS)/3_6_place_repair.sha: $(RESULTS)/3_5_place_dp.odb FORCE
	$(call content,$@,$(RESULTS)/3_5_place_dp.odb flow/place_repair.tcl flow/config.mk flow/constraints/ilkley_cip.sdc)
$(RESULTS)/3_6_place_repair.odb: $(STAMPS)/3_6_place_repair.sha
	rm -f $@
	$(RUN) PLACE_REPAIR_DB=$(RESULTS)/3_5_place_dp.odb PLACE_REPAIR_RESULT=$@ \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair > /dev/null
	@test -f $@

$(RESULTS)/3_place.odb: $(RESULTS)/3_6_place_repair.odb
	cp $< $@
	$(ORFS) do-3_place.sdc

# OpenROAD and signoff read DEF, not laypnr's database
$(VIEWS)/%.def: $(RESULTS)/%.odb
	@mkdir -p $(VIEWS)
	EXPORT_DB=$< EXPORT_DIR=$(VIEWS) $(LAYPNR) -threads $(THREADS) -exit $(FLOW_ROOT)/tools/export.tcl \
	  > $(VIEWS)/$*.export.log 2>&1 || { tail -5 $(VIEWS)/$*.export.log; exit 1; }

.PHONY: floorplan place placed
floorplan: $(RESULTS)/2_floorplan.odb $(VIEWS)/2_floorplan.def
place: $(RESULTS)/3_place.odb $(VIEWS)/3_place.def

# The stage that the placement checks, the equivalence check and the early
# sign-off read. CI takes the detailed placement (3_5_place_dp), the first
# legal one, and leaves out the setup repair, whose timing it doesn't judge.
PLACED_STAGE ?= 3_place
placed: $(RESULTS)/$(PLACED_STAGE).odb $(VIEWS)/$(PLACED_STAGE).def

# ==================================================================== clock tree, routing, GDS

# After the tree the flow reads the constraints' own text with the tree
# marked built, since the port budgets count from its mean arrival. Each
# stage's own constraints file is replaced by that.
define built_sdc
	{ echo 'set ::clock_tree_built 1'; echo 'source $(SDC)'; } > $(RESULTS)/$(1).sdc
endef

$(eval $(call stage,4_1_cts,$(RESULTS)/3_place.odb,flow/cts.tcl flow/post_cts.tcl))

# hold under the shift constraints, in a session of its own
$(STAMPS)/4_cts.sha: $(RESULTS)/4_1_cts.odb FORCE
	$(call content,$@,$(RESULTS)/4_1_cts.odb flow/shift_hold.tcl flow/config.mk flow/constraints/ilkley_cip.sdc)
$(RESULTS)/4_cts.odb: $(STAMPS)/4_cts.sha
	rm -f $@
	$(RUN) SHIFT_HOLD_DB=$(RESULTS)/4_1_cts.odb SHIFT_HOLD_RESULT=$@ \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold > /dev/null
	@test -f $@
	$(call built_sdc,4_cts)

$(eval $(call stage,5_1_grt,$(RESULTS)/4_cts.odb,flow/route.tcl))
$(eval $(call stage,5_2_route,$(RESULTS)/5_1_grt.odb,tools/clock_even.tcl))
# the timing ECO on the routed design and the fillers, in a session of its own
$(STAMPS)/5_3_fillcell.sha: $(RESULTS)/5_2_route.odb FORCE
	$(call content,$@,$(RESULTS)/5_2_route.odb tools/eco_routed.tcl flow/config.mk flow/constraints/ilkley_cip.sdc)
$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/5_3_fillcell.sha
	rm -f $@
	$(RUN) ECO_DB=$(RESULTS)/5_2_route.odb ECO_RESULT=$@ \
	  RUN_SCRIPT=$(FLOW_ROOT)/tools/eco_routed.tcl RUN_LOG_NAME_STEM=5_3_eco_fill > /dev/null
	@test -f $@
$(RESULTS)/5_1_grt.sdc: $(RESULTS)/5_1_grt.odb
	$(call built_sdc,5_1_grt)
$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.sdc

$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb
	$(ORFS) do-5_route do-5_route.sdc

# metal fill (none on this platform), the final report with extraction,
# then the GDS merged by KLayout in the flow's own folder, whose DEF it reads
$(eval $(call stage,6_1_fill,$(RESULTS)/5_route.odb,))
$(RESULTS)/6_1_fill.odb: $(RESULTS)/5_route.odb
$(STAMPS)/6_report.sha: $(RESULTS)/6_1_fill.odb FORCE
	$(call content,$@,$(RESULTS)/6_1_fill.odb flow/config.mk flow/constraints/ilkley_cip.sdc)
$(RESULTS)/6_final.odb: $(STAMPS)/6_report.sha
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

$(VIEWS)/6_final.def: $(RESULTS)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(VIEWS)/
# the final netlist is copied with the DEF
$(VIEWS)/6_final.v: $(VIEWS)/6_final.def
	@test -f $@
$(VIEWS)/6_final.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

.PHONY: cts global-route route final
cts: $(RESULTS)/4_cts.odb $(VIEWS)/4_cts.def
global-route: $(RESULTS)/5_1_grt.odb $(VIEWS)/5_1_grt.def
route: $(RESULTS)/5_route.odb $(VIEWS)/5_route.def
final: cts global-route route $(VIEWS)/6_final.def $(VIEWS)/6_final.gds

# Setup at SS and hold at FF of one stage (STAGE, after the tree unless
# STAGE_TREE=0) in one mode (STAGE_MODE), appended to build/reports/stages.txt
STAGE      ?= 6_final
STAGE_TREE ?= 1
STAGE_MODE ?= func

# It reads the stage as it stands and builds nothing.
.PHONY: stage-report
stage-report:
	@test -f $(RESULTS)/$(STAGE).odb || { echo "no $(STAGE).odb in $(RESULTS)"; exit 1; }
	@mkdir -p $(REPORTS)
	$(foreach corner,SS FF,$(RUN) SDC_MODE=$(STAGE_MODE) STAGE_DB=$(RESULTS)/$(STAGE).odb STAGE_CORNER=$(corner) STAGE_TREE=$(STAGE_TREE) \
	  STAGE_SPEF=$(RESULTS)/$(STAGE).spef STAGE_REPORT=$(REPORTS)/stages.txt \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/stage_report.tcl RUN_LOG_NAME_STEM=stage_$(STAGE)_$(STAGE_MODE)_$(corner) > /dev/null &&) true
	@tail -2 $(REPORTS)/stages.txt

# ==================================================================== checks

RUN = $(ORFS) run

.PHONY: place-checks
place-checks: $(RESULTS)/2_floorplan.odb $(RESULTS)/$(PLACED_STAGE).odb
	$(foreach mode,func shift layout,$(RUN) SDC_MODE=$(mode) CHECK_DB=$(RESULTS)/$(PLACED_STAGE).odb \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_$(mode) &&) true
	$(RUN) CHECK_STAGE=floorplan CHECK_DB=$(RESULTS)/2_floorplan.odb \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	$(RUN) CHECK_STAGE=place CHECK_DB=$(RESULTS)/$(PLACED_STAGE).odb \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_place

.PHONY: place-timing
place-timing: $(RESULTS)/3_place.odb
	@mkdir -p $(REPORTS)
	$(RUN) REPORT_FILE=$(REPORTS)/place_timing.txt RUN_SCRIPT=$(FLOW_ROOT)/flow/report_timing.tcl \
	  RUN_LOG_NAME_STEM=place_timing > $(REPORTS)/place_timing_paths.txt
	@cat $(REPORTS)/place_timing.txt

# ==================================================================== equivalence

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one below. The reference lacks the scan
# outputs and the netlist is compared with scan_en held low. The budget is
# eqcheck's default of two hours. Each engine gets a share of it, and on a
# loaded machine, with one hour and two threads, the register search passed
# its share and left the verdict open.
EQ_DIR = $(shell mkdir -p $(BUILD)/equivalence && cd $(BUILD)/equivalence && pwd -P)

.PHONY: equivalence
equivalence: $(EQ_DIR)/verdict.txt

$(STAMPS)/equivalence.sha: $(RESULTS)/$(PLACED_STAGE).odb $(SYNTH_DIR)/ilkley_cip.v FORCE
	$(call content,$@,$(RESULTS)/$(PLACED_STAGE).odb $(RTL_FILES) tools/export.tcl,$(PLACED_STAGE) $(RTL_FILES))

$(EQ_DIR)/verdict.txt: $(STAMPS)/equivalence.sha
	rm -rf $(EQ_DIR)/in $(EQ_DIR)/verdict.txt && mkdir -p $(EQ_DIR)/in
	EXPORT_DB=$(RESULTS)/$(PLACED_STAGE).odb EXPORT_DIR=$(EQ_DIR)/in EXPORT_EQUIVALENCE=1 \
	  $(LAYPNR) -threads $(THREADS) -exit $(FLOW_ROOT)/tools/export.tcl > $(EQ_DIR)/export.log 2>&1
	cd $(FLOW_ROOT) && $(GATESYN) ref --top ilkley_cip $(addprefix --lib ,$(LIBERTY_FILES)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/$(PLACED_STAGE)_functional.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: ilkley_cip"; \
	  echo "verilog_design2_top: ilkley_cip"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(strip $(foreach lib,$(EQ_LIBERTY_FILES),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/findings.txt; \
	    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, fabric_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 7200"; \
	} > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep 'Verdict' eqcheck.log | tail -1 | tee verdict.new; \
	  if [ $$status -eq 0 ]; then mv verdict.new verdict.txt; else exit 1; fi

comma := ,

# ==================================================================== hand-off views

# The views of each routed revision in build/handoff, named after it, each
# written from its final database in a laypnr session of its own and read
# back by OpenROAD at the end. A revision gives a name and two folders: that
# of its final database and extraction (6_final.odb, 6_final.spef) and that
# of its DEF and GDS. Another database can be handed off as a revision of
# its own, for example:
#   make handoff-b0 HANDOFF_FINAL_b0=DIR HANDOFF_VIEWS_b0=DIR
HANDOFF           = $(BUILD)/handoff
HANDOFF_REVISIONS ?= a0 b0
HANDOFF_CORNERS    = SS TT FF
HANDOFF_MODES      = func shift

HANDOFF_NAME_a0  ?= ilkley_cip
HANDOFF_FINAL_a0 ?= $(RESULTS)
HANDOFF_VIEWS_a0 ?= $(VIEWS)
HANDOFF_NAME_b0  ?= ilkley_cip_b0
HANDOFF_FINAL_b0 ?= $(BUILD)/b0/layout/results/asap7/ilkley_cip/base
HANDOFF_VIEWS_b0 ?= $(BUILD)/b0/views

.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# $(call handoff_out,REVISION,SUFFIXES): view files of a revision
handoff_out = $(addprefix $(HANDOFF)/$(HANDOFF_NAME_$(1)),$(2))

# $(call handoff_revision,REVISION): GDS, pin order, abstract and netlists,
# then the read-back of every view
define handoff_revision
HANDOFF_WORK_$(1) = $(REPORTS)/handoff/$(HANDOFF_NAME_$(1))
HANDOFF_RUN_$(1)  = $$(RUN) HANDOFF_DB=$(HANDOFF_FINAL_$(1))/6_final.odb HANDOFF_NAME=$(HANDOFF_NAME_$(1)) \
                    HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$$(HANDOFF_WORK_$(1))

.PHONY: handoff-$(1)
handoff-$(1): $(REPORTS)/handoff_check_$(HANDOFF_NAME_$(1)).txt

# the final database and its extraction, hashed once for every view
$(STAMPS)/handoff_$(1)_final.sha: $(HANDOFF_FINAL_$(1))/6_final.odb FORCE
	@test -f $(HANDOFF_FINAL_$(1))/6_final.spef || { echo "no extraction beside $$<"; exit 1; }
	$$(call content,$$@,$(HANDOFF_FINAL_$(1))/6_final.odb $(HANDOFF_FINAL_$(1))/6_final.spef)

$(STAMPS)/handoff_$(1)_gds.sha: $(HANDOFF_VIEWS_$(1))/6_final.gds FORCE
	$$(call content,$$@,$(HANDOFF_VIEWS_$(1))/6_final.gds)
$(call handoff_out,$(1),.gds): $(STAMPS)/handoff_$(1)_gds.sha
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_VIEWS_$(1))/6_final.gds $$@
	@test -s $$@

$(STAMPS)/handoff_$(1)_pins.sha: $(HANDOFF_VIEWS_$(1))/6_final.def FORCE
	$$(call content,$$@,$(HANDOFF_VIEWS_$(1))/6_final.def flow/pin_order.tcl)
$(call handoff_out,$(1),.pins): $(STAMPS)/handoff_$(1)_pins.sha
	@mkdir -p $(HANDOFF)
	tclsh $(FLOW_ROOT)/flow/pin_order.tcl $(HANDOFF_VIEWS_$(1))/6_final.def $$@
	@test -s $$@

$(STAMPS)/handoff_$(1)_layout.sha: $(STAMPS)/handoff_$(1)_final.sha FORCE
	$$(call content,$$@,$(STAMPS)/handoff_$(1)_final.sha flow/handoff_layout.tcl flow/config.mk,$(HANDOFF_NAME_$(1)))
$(call handoff_out,$(1),.lef .v _nofill.v) &: $(STAMPS)/handoff_$(1)_layout.sha
	@mkdir -p $(HANDOFF)
	rm -f $(call handoff_out,$(1),.lef .v _nofill.v)
	$$(HANDOFF_RUN_$(1)) RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff_layout.tcl \
	  RUN_LOG_NAME_STEM=handoff_$(HANDOFF_NAME_$(1))_layout > /dev/null
	@for view in $(call handoff_out,$(1),.lef .v _nofill.v); do \
	  test -s $$$$view || { echo "missing or empty: $$$$view"; exit 1; }; done

# OpenROAD reads the views back; a failed check leaves no report behind.
HANDOFF_VIEWS_OF_$(1) = $(call handoff_out,$(1),.gds .lef .v _nofill.v .pins $(HANDOFF_MODES:%=_%.sdc) \
                          $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef))
HANDOFF_FLAT_OF_$(1)  = $(HANDOFF_CORNERS:%=$$(HANDOFF_WORK_$(1))/flat_%.txt)
$(STAMPS)/handoff_$(1)_check.sha: $$(HANDOFF_VIEWS_OF_$(1)) $$(HANDOFF_FLAT_OF_$(1)) FORCE
	$$(call content,$$@,$$(HANDOFF_VIEWS_OF_$(1)) $$(HANDOFF_FLAT_OF_$(1)) flow/handoff_check.tcl)
$(REPORTS)/handoff_check_$(HANDOFF_NAME_$(1)).txt: $(STAMPS)/handoff_$(1)_check.sha
	@mkdir -p $(REPORTS)
	rm -f $$@
	HANDOFF_NAME=$(HANDOFF_NAME_$(1)) HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$$(HANDOFF_WORK_$(1)) \
	  TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  openroad -no_splash -exit $(FLOW_ROOT)/flow/handoff_check.tcl > $$@.new 2>&1; \
	  status=$$$$?; grep -E '^[A-Za-z0-9_-]+ +(pass|FAIL) |^mean-arrival|^model-miss|^HANDOFF' $$@.new; \
	  if [ $$$$status -eq 0 ]; then mv $$@.new $$@; else exit 1; fi
endef

# $(call handoff_corner,REVISION,CORNER): parasitics and timing model at one
# corner
define handoff_corner
$(STAMPS)/handoff_$(1)_$(2).sha: $(STAMPS)/handoff_$(1)_final.sha FORCE
	$$(call content,$$@,$(STAMPS)/handoff_$(1)_final.sha flow/handoff_timing.tcl flow/config.mk flow/constraints/ilkley_cip.sdc,$(HANDOFF_NAME_$(1)) $(2))
$(call handoff_out,$(1),_$(2).lib _$(2).spef) $$(HANDOFF_WORK_$(1))/flat_$(2).txt &: $(STAMPS)/handoff_$(1)_$(2).sha
	@mkdir -p $(HANDOFF) $$(HANDOFF_WORK_$(1))
	rm -f $(call handoff_out,$(1),_$(2).lib _$(2).spef) $$(HANDOFF_WORK_$(1))/flat_$(2).txt
	$$(HANDOFF_RUN_$(1)) HANDOFF_CORNER=$(2) RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff_timing.tcl \
	  RUN_LOG_NAME_STEM=handoff_$(HANDOFF_NAME_$(1))_$(2) > /dev/null
	@for view in $(call handoff_out,$(1),_$(2).lib _$(2).spef) $$(HANDOFF_WORK_$(1))/flat_$(2).txt; do \
	  test -s $$$$view || { echo "missing or empty: $$$$view"; exit 1; }; done
endef

# $(call handoff_mode,REVISION,MODE): constraints of one mode as read after
# the tree
define handoff_mode
$(STAMPS)/handoff_$(1)_$(2).sha: $(STAMPS)/handoff_$(1)_final.sha FORCE
	$$(call content,$$@,$(STAMPS)/handoff_$(1)_final.sha flow/handoff_sdc.tcl flow/config.mk flow/constraints/ilkley_cip.sdc,$(HANDOFF_NAME_$(1)) $(2))
$(call handoff_out,$(1),_$(2).sdc): $(STAMPS)/handoff_$(1)_$(2).sha
	@mkdir -p $(HANDOFF)
	rm -f $$@
	$$(HANDOFF_RUN_$(1)) HANDOFF_MODE=$(2) HANDOFF_SPEF=$(HANDOFF_FINAL_$(1))/6_final.spef \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$(HANDOFF_NAME_$(1))_$(2) > /dev/null
	@test -s $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS), \
  $(eval $(call handoff_revision,$(revision))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(revision),$(corner)))) \
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(revision),$(mode)))))

# ==================================================================== CI

.PHONY: ci-place
ci-place: synth placed place-checks equivalence

# ==================================================================== B0

include $(FLOW_ROOT)/tools/b0.mk
