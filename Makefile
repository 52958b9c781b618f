SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

LEVELS := rake_branch rake_top
THREADS := 4
STAMP := scripts/stamp
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# CI places the partition only, so the top's early sign-off reads its netlist
EARLY_rake_branch := build/rake_branch/placed.odb
EARLY_rake_top := build/rake_top/synth.v

.PHONY: all synth grade bench early check model-check cases FORCE
all: synth place-rake_branch abstract-rake_branch place-rake_top

# grade set-up, printed alone
grade:
	tclsh constraints/grade.tcl

# synthesis
SYNTH_COMMON := flow/synth/synth.tcl flow/common/kit.tcl flow/common/design.tcl \
	$(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM) \
	$(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

define synth_level
build/$(1)/synth.hash: FORCE
	@$(STAMP) $$@ $(SYNTH_COMMON) flow/$(1)/setup.tcl $$(wildcard designs/$(1).json) \
		$$(shell tclsh scripts/rtl_files.tcl $(1))

build/$(1)/synth.v: build/$(1)/synth.hash
	@mkdir -p build/$(1)/synth
	LEVEL=$(1) yosys -q -l build/$(1)/synth/yosys.log -c flow/synth/synth.tcl

synth: build/$(1)/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

include flow/place.mk

# early sign-off: constraints and taps before routing
define early_level
early-$(1): $$(EARLY_$(1))
	signoff run -j $(THREADS) signoff/$(1).toml --early $$(EARLY_$(1))

early: early-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call early_level,$(level))))

# testbench on the RTL, with the mutants drawn over it and its coverage
JOBS := 12

define bench_level
bench-$(1):
	signoff run -j $(JOBS) --out build/signoff/$(1).bench signoff/$(1).toml --only lock,design,bench,mutants,coverage

bench: bench-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call bench_level,$(level))))

# model self-checks
model-check:
	python3 model/test_model.py

# regenerate the vectors from the model
cases:
	python3 model/make_cases.py

# what CI runs at every landing; make stops at the first that fails
CHECKS := model-check bench-rake_branch bench-rake_top early-rake_branch early-rake_top \
	check-floorplan-rake_branch check-floorplan-refuses

check: $(CHECKS)
	@echo "check: $(words $(CHECKS)) passed, 0 failed"

FORCE:

include flow/back.mk
include flow/checks.mk

include flow/handoff.mk
