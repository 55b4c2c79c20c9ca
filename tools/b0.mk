# ============================================================================
# b0.mk : metal-only respin B0 on A0's routed database
# ============================================================================
#
# Included by tools.mk. The changes of B0_CHANGES are applied as patches to
# a copy of the sources, synthesized by gatesyn, and built into A0's routed
# database from spare cells by laypnr, one stage a change.
#
#   make b0-source       patched copy in build/b0/src, build/b0/design.json
#   make b0-synth        gatesyn netlist of the patched RTL
#   make b0-signals      nets of the changes' RTL signals in A0's netlist
#   make b0-final        ECO stages, final report, DEF, GDS in build/b0/views
#   make b0-paths        slack and spares of the changed paths, A0 and B0
#   make b0-equivalence  eqcheck of B0's routed netlist against the patched RTL

B0_CHANGES ?= change1 change2

B0         = $(BUILD)/b0
B0_SRC     = $(B0)/src
B0_SYNTH   = $(B0)/synth
B0_LAYOUT  = $(B0)/layout
B0_RESULTS = $(B0_LAYOUT)/results/asap7/ilkley_cip/base
B0_VIEWS   = $(B0)/views

# each change's RTL patch, then its tests patch
B0_PATCHES = $(foreach change,$(B0_CHANGES),$(sort $(filter-out eco/$(change)_tests.patch, \
               $(patsubst $(FLOW_ROOT)/%,%,$(wildcard $(FLOW_ROOT)/eco/$(change)_*.patch)))) eco/$(change)_tests.patch)
B0_INPUTS  = $(shell cd $(FLOW_ROOT) && find rtl model tb tests -type f | LC_ALL=C sort) design.json

B0_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
            DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(B0_LAYOUT) FLOW_ROOT=$(FLOW_ROOT) \
            SYNTH_NETLIST=$(B0_SYNTH)/ilkley_cip.v OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
            SKIP_REPORT_METRICS=1

# ==================================================================== sources

.PHONY: b0-source
b0-source: $(B0)/design.json

$(STAMPS)/b0_source.sha: FORCE
	$(call content,$@,$(B0_INPUTS) $(filter $(patsubst $(FLOW_ROOT)/%,%,$(wildcard $(FLOW_ROOT)/eco/*.patch)),$(B0_PATCHES)) flow/b0_design.py,$(B0_PATCHES))

$(B0)/design.json: $(STAMPS)/b0_source.sha
	@for change in $(B0_CHANGES); do \
	  ls $(FLOW_ROOT)/eco/$${change}_*.patch 2>/dev/null | grep -v _tests.patch | grep -q . \
	    || { echo "no RTL patch of $$change in eco/"; exit 1; }; done
	rm -rf $(B0_SRC) $@ && mkdir -p $(B0_SRC)
	cd $(FLOW_ROOT) && cp -r rtl model tb tests design.json $(B0_SRC)/
	cd $(FLOW_ROOT) && for patch in $(B0_PATCHES); do \
	  test -f $$patch || { echo "missing $$patch"; exit 1; }; \
	  echo "apply $$patch"; \
	  patch -p1 -s -d $(B0_SRC) --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	cd $(FLOW_ROOT) && python3 flow/b0_design.py $(B0_SRC)/design.json $(patsubst $(FLOW_ROOT)/%,%,$(B0_SRC)) > $@.new
	mv $@.new $@

# ==================================================================== synthesis

# The same script and libraries as A0, on the patched files in A0's order.
# The script asks for eight threads, so it is held to THREADS cores.
.PHONY: b0-synth
b0-synth: $(B0_SYNTH)/ilkley_cip.v

$(B0_SYNTH)/ilkley_cip.v: $(B0)/design.json tools/synth.tcl $(SDC)
	@mkdir -p $(B0_SYNTH)
	cd $(B0_SRC) && { echo rtl/common/ilkley_pkg.sv; \
	  find rtl -name '*_pkg.sv' ! -path rtl/common/ilkley_pkg.sv | LC_ALL=C sort; \
	  find rtl -name '*.sv' ! -name '*_pkg.sv' | LC_ALL=C sort; } | sed 's|^|$(B0_SRC)/|' > $(B0_SYNTH)/files.f
	cd $(FLOW_ROOT) && FLOW_HOME=$(FLOW_HOME) FLOW_ROOT=$(FLOW_ROOT) LIBERTY_FILES="$(LIBERTY_FILES)" \
	  taskset -c 0-$$(($(THREADS) - 1)) $(GATESYN) tools/synth.tcl $(B0_SYNTH) $(B0_SYNTH)/files.f > $(B0_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(B0_SYNTH)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(B0_SYNTH)/synth.log
	@cat $(B0_SYNTH)/cells_by_unit.txt

# ==================================================================== signals

# The change scripts find the nets of named RTL signals by their function in
# A0's routed netlist. The reference is A0's RTL read by Yosys, with the
# transform and the predictor left as black boxes.
B0_REFERENCE_UNITS = u_coef_rx,u_regs,u_itx,u_pred
B0_SIGNAL_LIBS = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,R L SL, \
                   $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib.gz))) \
                 $(foreach vt,R L SL,$(NLDM)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)

$(B0)/a0_reference.json: $(STAMPS)/synth.sha flow/eco_cells.v
	@mkdir -p $(B0)
	cd $(FLOW_ROOT) && yosys -q -l $(B0)/a0_reference.log -p "read_verilog flow/eco_cells.v; \
	  read_slang --ignore-assertions --best-effort-hierarchy $(RTL_FILES) --top ilkley_cip; \
	  hierarchy -top ilkley_cip; blackbox itx\$$ilkley_cip.u_itx pred\$$ilkley_cip.u_pred; \
	  hierarchy -top ilkley_cip; proc; flatten; opt_clean; memory; techmap; opt_clean; \
	  write_json $@.new"
	mv $@.new $@

.PHONY: b0-signals
b0-signals: $(B0)/eco_signals.tcl

$(B0)/eco_signals.tcl: $(B0)/a0_reference.json $(VIEWS)/6_final.v flow/eco_nets.py flow/eco_signals.txt
	cd $(FLOW_ROOT) && python3 flow/eco_nets.py $(VIEWS)/6_final.v $(B0)/a0_reference.json flow/eco_signals.txt \
	  $(B0_REFERENCE_UNITS) "$(B0_CHANGES)" $(B0_SIGNAL_LIBS) > $@.new 2> $(B0)/eco_signals.log \
	  || { cat $(B0)/eco_signals.log; exit 1; }
	@cat $(B0)/eco_signals.log
	@! grep -q 'NOT FOUND\|not in the reference' $(B0)/eco_signals.log
	mv $@.new $@

# ==================================================================== ECO stages

# One stage a change, in the order of B0_CHANGES, each on the result of the
# one before, the first on A0's final database. flow/eco.tcl reads the
# change's own script, flow/eco_CHANGE.tcl. A0's database is taken as it
# stands and never rebuilt from here, since B0 is a change to that layout.
A0_FINAL = $(RESULTS)/6_final.odb
B0_RUN   = $(B0_ORFS) run ECO_NETLIST=$(B0_SYNTH)/ilkley_cip.v

# $(call b0_eco,CHANGE,UPSTREAM)
define b0_eco
$(STAMPS)/b0_eco_$(1).sha: $(filter-out $(A0_FINAL),$(2)) $(B0_SYNTH)/ilkley_cip.v $(B0)/eco_signals.tcl FORCE
	$$(call content,$$@,$(2) $(B0)/eco_signals.tcl flow/eco.tcl flow/eco_$(1).tcl flow/config.mk flow/constraints/ilkley_cip.sdc,$(B0_CHANGES))
$(B0_RESULTS)/eco_$(1).odb: $(STAMPS)/b0_eco_$(1).sha
	@mkdir -p $(B0_RESULTS)
	rm -f $$@
	$(B0_RUN) ECO_DB=$(2) ECO_RESULT=$$@ ECO_CHANGE=$(1) ECO_SIGNALS=$(B0)/eco_signals.tcl RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=eco_$(1) > /dev/null
	@test -f $$@
	@grep -E '^ECO ' $(B0_LAYOUT)/logs/asap7/ilkley_cip/base/eco_$(1).log
endef

B0_ECO_LAST := $(A0_FINAL)
$(foreach change,$(B0_CHANGES),$(eval $(call b0_eco,$(change),$(B0_ECO_LAST)))$(eval B0_ECO_LAST := $(B0_RESULTS)/eco_$(change).odb))

.PHONY: $(addprefix b0-eco-,$(B0_CHANGES))
$(foreach change,$(B0_CHANGES),$(eval b0-eco-$(change): $(B0_RESULTS)/eco_$(change).odb))

# ==================================================================== final views

# The last change's result takes the place of the fill stage, whose
# constraints are A0's, and the flow's final report and GDS merge follow.
.PHONY: b0-final
b0-final: $(B0_VIEWS)/6_final.def $(B0_VIEWS)/6_final.gds $(B0)/a0_final.def

$(B0_RESULTS)/6_1_fill.odb: $(filter-out $(A0_FINAL),$(B0_ECO_LAST))
	@mkdir -p $(B0_RESULTS)
	cp $(B0_ECO_LAST) $@
	cp $(RESULTS)/6_1_fill.sdc $(B0_RESULTS)/6_1_fill.sdc

$(B0_RESULTS)/6_final.odb: $(B0_RESULTS)/6_1_fill.odb
	$(B0_ORFS) do-6_report
$(B0_RESULTS)/6_final.gds: $(B0_RESULTS)/6_final.odb
	$(B0_ORFS) do-gds

$(B0_VIEWS)/6_final.def: $(B0_RESULTS)/6_final.odb
	@mkdir -p $(B0_VIEWS)
	cp $(B0_RESULTS)/6_final.def $(B0_RESULTS)/6_final.v $(B0_RESULTS)/6_final.spef $(B0_VIEWS)/
$(B0_VIEWS)/6_final.gds: $(B0_RESULTS)/6_final.gds
	@mkdir -p $(B0_VIEWS)
	cp $< $@

# A0's routed layout, the start of the frozen comparison
$(B0)/a0_final.def: $(VIEWS)/6_final.def
	@mkdir -p $(B0)
	cp $(VIEWS)/6_final.def $@

# ==================================================================== changed paths

# Slack at SS and FF and the spares within reach of each change, on A0's
# final database and on B0's, in build/b0/paths.txt.
.PHONY: b0-paths
b0-paths: $(B0_RESULTS)/6_final.odb
	@mkdir -p $(B0)
	rm -f $(B0)/paths.txt
	$(foreach db,$(RESULTS) $(B0_RESULTS),$(foreach corner,SS FF,$(B0_ORFS) run ECO_PATHS_DB=$(db)/6_final.odb \
	  ECO_PATHS_SPEF=$(db)/6_final.spef ECO_PATHS_CORNER=$(corner) ECO_PATHS_REPORT=$(B0)/paths.txt \
	  ECO_PATHS_CHAINS=$(RESULTS)/scan_chains.txt RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_paths.tcl \
	  RUN_LOG_NAME_STEM=eco_paths_$(corner) > /dev/null &&)) true
	@cat $(B0)/paths.txt

# ==================================================================== equivalence

# As for A0: eqcheck in the real folder, inputs one below, scan outputs off
# the reference and scan_en held low, against the patched RTL.
B0_EQ_DIR = $(shell mkdir -p $(B0)/equivalence && cd $(B0)/equivalence && pwd -P)
B0_ECO_LOGS = $(foreach change,$(B0_CHANGES),$(B0_LAYOUT)/logs/asap7/ilkley_cip/base/eco_$(change).log)

.PHONY: b0-equivalence
b0-equivalence: $(B0_EQ_DIR)/verdict.txt

# A register that the patches add is a spare flop in B0, named spare_*, so
# the hints of the patched synthesis find no cell for it, and eqcheck found
# no partner for it and no relation between the registers behind it. The
# compared copy of the netlist gives that flop the name that the patched
# synthesis gave the register. eqcheck still proves the pairing.
$(B0_EQ_DIR)/verdict.txt: $(B0_RESULTS)/6_final.odb $(B0_SYNTH)/ilkley_cip.v
	rm -rf $(B0_EQ_DIR)/in $@ && mkdir -p $(B0_EQ_DIR)/in
	EXPORT_DB=$(B0_RESULTS)/6_final.odb EXPORT_DIR=$(B0_EQ_DIR)/in EXPORT_EQUIVALENCE=1 \
	  $(LAYPNR) -threads $(THREADS) -exit $(FLOW_ROOT)/tools/export.tcl > $(B0_EQ_DIR)/export.log 2>&1
	@added=$$(awk -F'\t' 'NR == FNR { a0[$$1]; next } $$2 == "kept" && !($$1 in a0) { print $$3 }' \
	  $(SYNTH_DIR)/registers.tsv $(B0_SYNTH)/registers.tsv) || exit 1; \
	taken=$$(sed -n -E 's/^ECO [^:]+: (spare_[0-9_]+) \((SDF|DFF).*/\1/p' $(B0_ECO_LOGS)) || exit 1; \
	echo "registers added by the patches: $${added:-none}"; \
	echo "spare flops taken by the changes: $${taken:-none}"; \
	if [ -n "$$added$$taken" ]; then \
	  if [ $$(echo $$added | wc -w) -ne 1 ] || [ $$(echo $$taken | wc -w) -ne 1 ]; then \
	    echo "pair each added register with its spare flop"; exit 1; fi; \
	  sed -i "s| $$taken (| \\\\$$added  (|" $(B0_EQ_DIR)/in/6_final_functional.v; \
	  test $$(grep -c -F " \\$$added  (" $(B0_EQ_DIR)/in/6_final_functional.v) -eq 1 \
	    || { echo "$$taken not renamed"; exit 1; }; \
	fi
	cd $(FLOW_ROOT) && $(GATESYN) ref --top ilkley_cip $(addprefix --lib ,$(LIBERTY_FILES)) --remove-port scan_out \
	  --findings $(B0_EQ_DIR)/in/findings.txt -o $(B0_EQ_DIR)/in/ref.v $$(cat $(B0_SYNTH)/files.f) > $(B0_EQ_DIR)/ref.log 2>&1
	cp -r $(B0_SYNTH)/stages $(B0_EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/6_final_functional.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: ilkley_cip"; \
	  echo "verilog_design2_top: ilkley_cip"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(strip $(foreach lib,$(EQ_LIBERTY_FILES),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(B0_EQ_DIR)/in/findings.txt; \
	    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, fabric_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	} > $(B0_EQ_DIR)/job.yaml
	cd $(B0_EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep 'Verdict' eqcheck.log | tail -1 | tee verdict.new; \
	  if [ $$status -eq 0 ]; then mv verdict.new verdict.txt; else exit 1; fi
