OPENROAD := openroad -exit -no_init -threads $(THREADS)
CORNERS := slow typ fast

BRANCH_SETUP := flow/rake_branch/setup.tcl flow/common/kit.tcl flow/common/design.tcl
BRANCH_SDC := constraints/rake_branch_func.sdc constraints/rake_branch.sdc constraints/grade.tcl
TOP_SETUP := flow/rake_top/setup.tcl flow/common/kit.tcl flow/common/design.tcl
TOP_SDC := constraints/rake_top_func.sdc constraints/rake_top.sdc constraints/grade.tcl
BRANCH_VIEWS := build/rake_branch/abstract/rake_branch.lef $(foreach corner,$(CORNERS),build/rake_branch/abstract/rake_branch_$(corner).lib)

.PHONY: floorplan-rake_branch place-rake_branch abstract-rake_branch floorplan-rake_top place-rake_top images
.PHONY: check-floorplan check-floorplan-rake_branch check-floorplan-rake_top check-floorplan-refuses

floorplan-rake_branch: build/rake_branch/floorplan.odb
place-rake_branch: build/rake_branch/placed.odb
abstract-rake_branch: build/rake_branch/abstract/rake_branch.lef
floorplan-rake_top: build/rake_top/floorplan.odb
place-rake_top: build/rake_top/placed.odb

# partition
build/rake_branch/floorplan.hash: build/rake_branch/synth.v FORCE
	@$(STAMP) $@ build/rake_branch/synth.v flow/rake_branch/floorplan.tcl flow/scan/replace.tcl constraints/grade.tcl $(BRANCH_SETUP)

build/rake_branch/floorplan.odb: build/rake_branch/floorplan.hash
	@mkdir -p build/rake_branch/logs
	NETLIST=build/rake_branch/synth.v $(OPENROAD) flow/rake_branch/floorplan.tcl > build/rake_branch/logs/floorplan.log 2>&1 \
	  || { tail -30 build/rake_branch/logs/floorplan.log; exit 1; }

build/rake_branch/placed.hash: build/rake_branch/floorplan.odb FORCE
	@$(STAMP) $@ build/rake_branch/floorplan.odb flow/common/place.tcl flow/common/place_mirror.tcl flow/common/diodes.tcl flow/common/spares.tcl flow/scan/stitch.tcl $(BRANCH_SETUP) $(BRANCH_SDC)

build/rake_branch/placed.odb: build/rake_branch/placed.hash
	DESIGN=rake_branch $(OPENROAD) flow/common/place.tcl > build/rake_branch/logs/place.log 2>&1 \
	  || { tail -30 build/rake_branch/logs/place.log; exit 1; }
	DESIGN=rake_branch $(OPENROAD) flow/common/place_mirror.tcl > build/rake_branch/logs/place_mirror.log 2>&1 \
	  || { tail -30 build/rake_branch/logs/place_mirror.log; exit 1; }

# one session a corner, so no view takes another corner's delays
build/rake_branch/abstract.hash: build/rake_branch/placed.odb FORCE
	@$(STAMP) $@ build/rake_branch/placed.odb flow/rake_branch/abstract.tcl flow/handoff/check_arcs.tcl $(BRANCH_SETUP) $(BRANCH_SDC)

build/rake_branch/abstract/rake_branch.lef: build/rake_branch/abstract.hash
	for corner in $(CORNERS); do \
	  CORNER=$$corner $(OPENROAD) flow/rake_branch/abstract.tcl > build/rake_branch/logs/abstract_$$corner.log 2>&1 \
	    || { tail -30 build/rake_branch/logs/abstract_$$corner.log; exit 1; }; \
	done

# top
build/rake_top/floorplan.hash: build/rake_top/synth.v build/rake_branch/abstract/rake_branch.lef FORCE
	@$(STAMP) $@ build/rake_top/synth.v $(BRANCH_VIEWS) flow/rake_top/floorplan.tcl flow/scan/replace.tcl constraints/grade.tcl $(TOP_SETUP)

build/rake_top/floorplan.odb: build/rake_top/floorplan.hash
	@mkdir -p build/rake_top/logs
	NETLIST=build/rake_top/synth.v $(OPENROAD) flow/rake_top/floorplan.tcl > build/rake_top/logs/floorplan.log 2>&1 \
	  || { tail -30 build/rake_top/logs/floorplan.log; exit 1; }

build/rake_top/placed.hash: build/rake_top/floorplan.odb FORCE
	@$(STAMP) $@ build/rake_top/floorplan.odb flow/common/place.tcl flow/common/place_mirror.tcl flow/common/diodes.tcl flow/common/spares.tcl flow/scan/stitch.tcl $(BRANCH_VIEWS) $(TOP_SETUP) $(TOP_SDC)

build/rake_top/placed.odb: build/rake_top/placed.hash
	DESIGN=rake_top $(OPENROAD) flow/common/place.tcl > build/rake_top/logs/place.log 2>&1 \
	  || { tail -30 build/rake_top/logs/place.log; exit 1; }
	DESIGN=rake_top $(OPENROAD) flow/common/place_mirror.tcl > build/rake_top/logs/place_mirror.log 2>&1 \
	  || { tail -30 build/rake_top/logs/place_mirror.log; exit 1; }

images: build/rake_branch/placed.odb build/rake_top/placed.odb
	for level in rake_branch rake_top; do \
	  DESIGN=$$level STAGE=placed QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/common/image.tcl \
	    > build/$$level/logs/image.log 2>&1 || { tail build/$$level/logs/image.log; exit 1; }; \
	done

# floorplan and scan targets
check-floorplan: check-floorplan-rake_branch check-floorplan-rake_top

check-floorplan-rake_branch: build/rake_branch/placed.odb
	LEVEL=rake_branch openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan-rake_top: build/rake_top/placed.odb
	LEVEL=rake_top openroad -exit -no_init scripts/check_floorplan.tcl

# The check must refuse a partition whose estimate SRAM is upright.
check-floorplan-refuses: build/rake_branch/placed.odb
	@mkdir -p build/rake_branch/refused
	DESIGN=rake_branch EDIT=tests/cases/floorplan_upright_estimate/edit.tcl OUT=build/rake_branch/refused/placed.odb \
	  $(OPENROAD) flow/common/edit.tcl > build/rake_branch/refused/edit.log 2>&1 \
	  || { tail build/rake_branch/refused/edit.log; exit 1; }
	if LEVEL=rake_branch DATABASE=build/rake_branch/refused/placed.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	    > build/rake_branch/refused/check.log 2>&1; then \
	  echo "check_floorplan passed a partition with an upright estimate SRAM"; exit 1; \
	fi
	@echo "check_floorplan refused the upright estimate SRAM, as it must:"
	grep FAIL build/rake_branch/refused/check.log
