OUT ?= build/handoff
FINAL_DIR ?= build
SIGNOFF_DIR ?= build/signoff
OWN_LOG ?= $(SIGNOFF_DIR)/own_checks.log
HANDOFF_OPENROAD := openroad -exit -no_init -threads 3
HANDOFF_MODES := func shift
HANDOFF_WORK := $(OUT)/work

# The inputs are named by absolute path, so that make takes the final data as
# they stand and never starts the back end's rules for them.
HANDOFF_FINAL := $(abspath $(FINAL_DIR))
HANDOFF_SIGNOFF := $(abspath $(SIGNOFF_DIR))
HANDOFF_OWN_LOG := $(abspath $(OWN_LOG))
HANDOFF_INPUTS := $(HANDOFF_OWN_LOG)
HANDOFF_FILES :=

.PHONY: handoff handoff-inputs handoff-views handoff-check handoff-check-refuses handoff-timing-refuses integration-figures

handoff:
	$(MAKE) --no-print-directory handoff-inputs
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory $(OUT)/manifest.txt
	@echo "handoff: $(OUT)/manifest.txt"

# copies, abstract and sign-off report of one level
define handoff_level
HANDOFF_INPUTS += $(HANDOFF_FINAL)/$(1)/final.odb $(HANDOFF_FINAL)/$(1)/final.gds \
	$(HANDOFF_FINAL)/$(1)/final/$(1).v $(HANDOFF_FINAL)/$(1)/final/$(1)_power.v \
	$(HANDOFF_FINAL)/$(1)/final/$(1).spef $(HANDOFF_SIGNOFF)/$(1)/report.json
HANDOFF_FILES += $(OUT)/$(1)/$(1).gds $(OUT)/$(1)/$(1).lef $(OUT)/$(1)/$(1).v $(OUT)/$(1)/$(1)_power.v \
	$(OUT)/$(1)/$(1).spef $(foreach corner,$(CORNERS),$(OUT)/$(1)/$(1)_$(corner).lib $(OUT)/$(1)/$(1)_$(corner)_early.lib) \
	$(foreach mode,$(HANDOFF_MODES),$(OUT)/$(1)/$(1)_$(mode).sdc) \
	$(OUT)/signoff/$(1).report.json $(OUT)/signoff/$(1).txt
HANDOFF_SETUP_$(1) := flow/$(1)/setup.tcl flow/common/kit.tcl flow/common/design.tcl \
	flow/handoff/load.tcl constraints/grade.tcl $(wildcard constraints/$(1)*.sdc)

$(OUT)/$(1)/$(1).gds: $(HANDOFF_FINAL)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(OUT)/$(1)/$(1).v: $(HANDOFF_FINAL)/$(1)/final/$(1).v
	@mkdir -p $$(@D)
	cp $$< $$@

$(OUT)/$(1)/$(1)_power.v: $(HANDOFF_FINAL)/$(1)/final/$(1)_power.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(OUT)/$(1)/$(1).spef: $(HANDOFF_FINAL)/$(1)/final/$(1).spef
	@mkdir -p $$(@D)
	cp $$< $$@

# abstract, then the antenna figures of each signal pin from the same database
$(OUT)/$(1)/$(1).lef: $(HANDOFF_FINAL)/$(1)/final.odb flow/handoff/abstract.tcl flow/$(1)/setup.tcl scripts/lef_antenna.py
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	LEVEL=$(1) DATABASE=$$< LEF=$(HANDOFF_WORK)/$(1)/abstract.lef $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl \
	  > $(HANDOFF_WORK)/$(1)/abstract.log 2>&1 || { tail -30 $(HANDOFF_WORK)/$(1)/abstract.log; exit 1; }
	openroad -python -no_init -exit scripts/lef_antenna.py $$< $(HANDOFF_WORK)/$(1)/abstract.lef $$@.part \
	  --report $(HANDOFF_WORK)/$(1)/lef_antenna.txt > $(HANDOFF_WORK)/$(1)/lef_antenna.log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/$(1)/lef_antenna.log; exit 1; }
	mv $$@.part $$@

$(OUT)/signoff/$(1).report.json: $(HANDOFF_SIGNOFF)/$(1)/report.json
	@mkdir -p $$(@D)
	cp $$< $$@

# The sign-off report goes with the views only if it judged these layouts.
$(OUT)/signoff/$(1).txt: $(OUT)/signoff/$(1).report.json flow/handoff/verdict.tcl \
	$(HANDOFF_FINAL)/$(1)/final.gds $(HANDOFF_FINAL)/$(1)/final.odb
	tclsh flow/handoff/verdict.tcl $(1) $$< $(HANDOFF_FINAL) > $$@.part
	mv $$@.part $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# The top is timed with the partition views handed off beside it.
HANDOFF_PARTITION_rake_top := $(foreach corner,$(CORNERS),$(OUT)/rake_branch/rake_branch_$(corner).lib \
	$(OUT)/rake_branch/rake_branch_$(corner)_early.lib)

# constraints and the mean register arrival, one session a mode and corner
define handoff_constraints
$(HANDOFF_WORK)/$(1)/$(2)_$(3).latency: $(HANDOFF_FINAL)/$(1)/final.odb $(HANDOFF_FINAL)/$(1)/final/$(1).spef \
	flow/handoff/constraints.tcl $(HANDOFF_SETUP_$(1)) $(HANDOFF_PARTITION_$(1))
	@mkdir -p $$(@D)
	LEVEL=$(1) MODE=$(2) CORNER=$(3) DATABASE=$(HANDOFF_FINAL)/$(1)/final.odb SPEF=$(HANDOFF_FINAL)/$(1)/final/$(1).spef \
	  PARTITION_VIEWS=$(OUT)/rake_branch SDC=$(HANDOFF_WORK)/$(1)/$(2)_$(3).sdc LATENCY=$$@.part \
	  $(HANDOFF_OPENROAD) flow/handoff/constraints.tcl > $(HANDOFF_WORK)/$(1)/$(2)_$(3).log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/$(1)/$(2)_$(3).log; exit 1; }
	mv $$@.part $$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
	$(eval $(call handoff_constraints,$(level),$(mode),$(corner))))))

# The SDC of a mode is the slow session's, with every corner's arrival noted.
define handoff_sdc
$(OUT)/$(1)/$(1)_$(2).sdc: $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/$(1)/$(2)_$(corner).latency) flow/handoff/annotate.tcl
	tclsh flow/handoff/annotate.tcl sdc $(1) $(2) $(HANDOFF_WORK)/$(1)/$(2)_slow.sdc $$@ $$(filter %.latency,$$^)
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# Liberty, one session a corner: with several corners loaded, every view
# would carry the slow corner's delays and hide hold misses at the top. The
# early view comes from the same session.
define handoff_liberty
$(HANDOFF_WORK)/$(1)/$(1)_$(2).lib: $(HANDOFF_FINAL)/$(1)/final.odb $(HANDOFF_FINAL)/$(1)/final/$(1).spef \
	flow/handoff/liberty.tcl flow/handoff/check_arcs.tcl $(HANDOFF_SETUP_$(1)) $(HANDOFF_PARTITION_$(1))
	@mkdir -p $$(@D)
	LEVEL=$(1) CORNER=$(2) DATABASE=$(HANDOFF_FINAL)/$(1)/final.odb SPEF=$(HANDOFF_FINAL)/$(1)/final/$(1).spef \
	  PARTITION_VIEWS=$(OUT)/rake_branch LIB=$$@.part EARLY_LIB=$(HANDOFF_WORK)/$(1)/$(1)_$(2)_early.lib \
	  $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl > $(HANDOFF_WORK)/$(1)/liberty_$(2).log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/$(1)/liberty_$(2).log; exit 1; }
	mv $$@.part $$@

$(HANDOFF_WORK)/$(1)/$(1)_$(2)_early.lib: $(HANDOFF_WORK)/$(1)/$(1)_$(2).lib ;

$(OUT)/$(1)/$(1)_$(2).lib: $(HANDOFF_WORK)/$(1)/$(1)_$(2).lib $(HANDOFF_WORK)/$(1)/func_$(2).latency flow/handoff/annotate.tcl
	tclsh flow/handoff/annotate.tcl lib $(1) $(2) $$< $$@ $(HANDOFF_WORK)/$(1)/func_$(2).latency

$(OUT)/$(1)/$(1)_$(2)_early.lib: $(HANDOFF_WORK)/$(1)/$(1)_$(2)_early.lib $(HANDOFF_WORK)/$(1)/func_$(2).latency \
	flow/handoff/annotate.tcl
	tclsh flow/handoff/annotate.tcl early $(1) $(2) $$< $$@ $(HANDOFF_WORK)/$(1)/func_$(2).latency
endef
$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(eval $(call handoff_liberty,$(level),$(corner)))))

# own checks, as make signoff leaves them
$(OUT)/own_checks/own_checks.log: $(HANDOFF_OWN_LOG)
	@mkdir -p $(@D)
	@for database in $(foreach level,$(LEVELS),$(HANDOFF_FINAL)/$(level)/final.odb); do \
	  if [ ! $< -nt $$database ]; then echo "handoff: $< is older than $$database, so the own checks did not judge it"; exit 1; fi; done
	cp $< $@

$(OUT)/own_checks/verdicts.txt: $(OUT)/own_checks/own_checks.log
	grep -E '^[a-z][a-zA-Z ]* (PASS|FAIL)\b' $< > $@.part || true
	@grep -qE '^own checks (PASS|FAIL)' $@.part || { echo "handoff: $< has no own checks summary line"; rm $@.part; exit 1; }
	mv $@.part $@

HANDOFF_FILES += $(OUT)/own_checks/own_checks.log $(OUT)/own_checks/verdicts.txt

handoff-inputs: $(HANDOFF_INPUTS)

handoff-views: $(HANDOFF_FILES)

$(HANDOFF_INPUTS):
	@echo "handoff: $@ is missing; make signoff leaves the final data in FINAL_DIR ($(FINAL_DIR)), the reports in SIGNOFF_DIR ($(SIGNOFF_DIR)) and the own checks' output in OWN_LOG ($(OWN_LOG))"; exit 1

# manifest
$(OUT)/manifest.txt: $(HANDOFF_FILES) $(OUT)/views_check.txt flow/handoff/manifest.tcl \
	$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(HANDOFF_WORK)/$(level)/$(mode)_$(corner).latency)))
	tclsh flow/handoff/manifest.tcl $(OUT) $(HANDOFF_FINAL) "$(LEVELS)" "$(CORNERS)" "$(HANDOFF_MODES)" > $@.part
	mv $@.part $@

# view comparison: ports of LEF, Liberty and netlists, LEF size against the
# GDS, the gate area of each LEF pin against the netlist's cells, and each
# Liberty view timed as a macro against the flat netlists with their SPEF
HANDOFF_CELL_LEFS := $(KIT)/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(OUT)/rake_branch/rake_branch.lef
HANDOFF_CHECK := $(PYTHON_EXE) scripts/handoff_views.py --layer-map $(KIT)/sg13g2.map --corners "$(CORNERS)" \
	$(foreach lef,$(HANDOFF_CELL_LEFS),--cell-lef $(lef))
HANDOFF_CHECK_rake_branch := --work $(HANDOFF_WORK)/rake_branch/timing
HANDOFF_CHECK_rake_top := --work $(HANDOFF_WORK)/rake_top/timing --partition $(OUT)/rake_branch

handoff-check:
	@failed=0; { $(foreach level,$(LEVELS),$(HANDOFF_CHECK) $(OUT)/$(level) $(level) $(HANDOFF_CHECK_$(level)) || failed=1;) \
	  } > $(OUT)/views_check.txt; cat $(OUT)/views_check.txt; exit $$failed

$(OUT)/views_check.txt:
	$(MAKE) --no-print-directory handoff-check

# The timing comparison must refuse the case's view as write_timing_model
# gives it, at every corner, and pass the view that the hand-off writes.
HANDOFF_CASE := tests/cases/handoff_check_arcs
HANDOFF_CASE_WORK := $(HANDOFF_WORK)/check_arcs
HANDOFF_TIMING := $(PYTHON_EXE) scripts/handoff_timing.py --level flop_case --sdc $(HANDOFF_CASE)/flop_case.sdc \
	--netlist $(HANDOFF_CASE)/flop_case.v --spef $(HANDOFF_CASE)/flop_case.spef:flop_case --work $(HANDOFF_CASE_WORK)

handoff-timing-refuses:
	@mkdir -p $(HANDOFF_CASE_WORK)
	@for corner in $(CORNERS); do for arcs in plain derated; do \
	  CORNER=$$corner CHECK_ARCS=$$arcs LIB=$(HANDOFF_CASE_WORK)/flop_case_$${arcs}_$$corner.lib \
	    EARLY_LIB=$(HANDOFF_CASE_WORK)/flop_case_$${arcs}_$${corner}_early.lib \
	    $(OWN_STA) $(HANDOFF_CASE)/view.tcl > $(HANDOFF_CASE_WORK)/view_$${arcs}_$$corner.log 2>&1 \
	    || { tail -30 $(HANDOFF_CASE_WORK)/view_$${arcs}_$$corner.log; exit 1; }; \
	done; done
	@for corner in $(CORNERS); do \
	  if $(HANDOFF_TIMING) --corner $$corner --view $(HANDOFF_CASE_WORK)/flop_case_plain_$$corner.lib \
	      --early-view $(HANDOFF_CASE_WORK)/flop_case_plain_$${corner}_early.lib \
	      > $(HANDOFF_CASE_WORK)/plain_$$corner.txt; then \
	    cat $(HANDOFF_CASE_WORK)/plain_$$corner.txt; echo "handoff timing passed the plain view of flop_case at $$corner"; exit 1; fi; \
	  echo "handoff timing refused the plain view of flop_case at $$corner, as it must:"; \
	  cat $(HANDOFF_CASE_WORK)/plain_$$corner.txt; \
	  $(HANDOFF_TIMING) --corner $$corner --view $(HANDOFF_CASE_WORK)/flop_case_derated_$$corner.lib \
	    --early-view $(HANDOFF_CASE_WORK)/flop_case_derated_$${corner}_early.lib \
	    || { echo "handoff timing refused the derated view of flop_case at $$corner"; exit 1; }; \
	done

# The check must refuse a partition abstract that has lost a pin, and one
# that has lost a pin's antenna statements.
handoff-check-refuses: handoff-timing-refuses $(filter $(OUT)/rake_branch/%,$(HANDOFF_FILES))
	@mkdir -p $(HANDOFF_WORK)/refused
	tclsh tests/cases/handoff_lef_pin_removed/edit.tcl $(OUT)/rake_branch/rake_branch.lef $(HANDOFF_WORK)/refused/rake_branch.lef
	if $(HANDOFF_CHECK) $(OUT)/rake_branch rake_branch $(HANDOFF_CHECK_rake_branch) --replace $(HANDOFF_WORK)/refused/rake_branch.lef \
	    > $(HANDOFF_WORK)/refused/check.log 2>&1; then \
	  echo "handoff views passed an abstract without sts_saturated"; exit 1; fi
	@echo "handoff views refused the abstract without sts_saturated, as it must:"
	grep -E "sts_saturated|^handoff views FAIL" $(HANDOFF_WORK)/refused/check.log
	@mkdir -p $(HANDOFF_WORK)/refused_antenna
	tclsh tests/cases/handoff_lef_antenna_removed/edit.tcl $(OUT)/rake_branch/rake_branch.lef $(HANDOFF_WORK)/refused_antenna/rake_branch.lef
	if $(HANDOFF_CHECK) $(OUT)/rake_branch rake_branch $(HANDOFF_CHECK_rake_branch) --replace $(HANDOFF_WORK)/refused_antenna/rake_branch.lef \
	    > $(HANDOFF_WORK)/refused_antenna/check.log 2>&1; then \
	  echo "handoff views passed an abstract without the antenna statements of est_addr[3]"; exit 1; fi
	@echo "handoff views refused the abstract without the antenna statements of est_addr[3], as it must:"
	grep -E "est_addr\[3\]|^handoff views FAIL" $(HANDOFF_WORK)/refused_antenna/check.log

# layout figures of the top for the integration notes, printed only
integration-figures: $(HANDOFF_FINAL)/rake_top/final.odb
	LEVEL=rake_top DATABASE=$< $(HANDOFF_OPENROAD) scripts/integration_figures.tcl 2>&1 | grep -v "$(OWN_NOISE)"
