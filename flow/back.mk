BACK_THREADS := 8
BACK_OPENROAD := openroad -exit -no_init -threads $(BACK_THREADS)
ECO_PASSES := 6
SETUP_rake_branch := $(BRANCH_SETUP)
SETUP_rake_top := $(TOP_SETUP)
SDC_rake_branch := $(BRANCH_SDC)
SDC_rake_top := $(TOP_SDC)
# Every stage of the top times with the partition's views, so a new view
# redoes each of them.
VIEWS_rake_branch :=
VIEWS_rake_top := $(BRANCH_VIEWS)

# GDS merged by KLayout on the kit's layer map
LYT := $(KIT)/sg13g2.lyt
LAYER_MAP := $(KIT)/sg13g2.map
GDS_LEF_rake_branch := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
GDS_IN_rake_branch := $(KIT)/gds/sg13g2_stdcell.gds \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
GDS_LEF_rake_top := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef build/rake_branch/abstract/rake_branch.lef
GDS_IN_rake_top := $(KIT)/gds/sg13g2_stdcell.gds build/rake_branch/final.gds
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

.PHONY: signoff $(foreach level,$(LEVELS),cts-$(level) grouted-$(level) routed-$(level) eco-$(level) final-$(level) views-$(level))

define back_level
cts-$(1): build/$(1)/cts.odb
grouted-$(1): build/$(1)/grouted.odb
routed-$(1): build/$(1)/routed.odb
eco-$(1): build/$(1)/eco.odb
final-$(1): build/$(1)/final.gds

build/$(1)/cts.hash: build/$(1)/placed.odb FORCE
	@$(STAMP) $$@ build/$(1)/placed.odb flow/common/cts.tcl flow/common/cts_mirror.tcl flow/common/leaf_depth.tcl flow/common/trunk.tcl flow/common/diodes.tcl flow/$(1)/clock.tcl $$(VIEWS_$(1)) $$(SETUP_$(1)) $$(SDC_$(1))

build/$(1)/cts.odb: build/$(1)/cts.hash
	DESIGN=$(1) $(BACK_OPENROAD) flow/common/cts.tcl > build/$(1)/logs/cts.log 2>&1 \
	  || { tail -30 build/$(1)/logs/cts.log; exit 1; }
	DESIGN=$(1) $(BACK_OPENROAD) flow/common/cts_mirror.tcl > build/$(1)/logs/cts_mirror.log 2>&1 \
	  || { tail -30 build/$(1)/logs/cts_mirror.log; exit 1; }

build/$(1)/grouted.hash: build/$(1)/cts.odb FORCE
	@$(STAMP) $$@ build/$(1)/cts.odb flow/common/route.tcl flow/common/trunk.tcl flow/common/diodes.tcl $$(VIEWS_$(1)) $$(SETUP_$(1)) $$(SDC_$(1))

build/$(1)/grouted.odb: build/$(1)/grouted.hash
	DESIGN=$(1) STAGE=global $(BACK_OPENROAD) flow/common/route.tcl > build/$(1)/logs/grouted.log 2>&1 \
	  || { tail -30 build/$(1)/logs/grouted.log; exit 1; }

# the trunk nets routed alone, in a session of their own
build/$(1)/trunks.hash: build/$(1)/grouted.odb FORCE
	@$(STAMP) $$@ build/$(1)/grouted.odb flow/common/route.tcl flow/common/trunk.tcl flow/common/diodes.tcl $$(VIEWS_$(1)) $$(SETUP_$(1))

build/$(1)/trunks.odb: build/$(1)/trunks.hash
	DESIGN=$(1) STAGE=trunks $(BACK_OPENROAD) flow/common/route.tcl > build/$(1)/logs/trunks.log 2>&1 \
	  || { tail -30 build/$(1)/logs/trunks.log; exit 1; }

build/$(1)/routed.hash: build/$(1)/trunks.odb FORCE
	@$(STAMP) $$@ build/$(1)/trunks.odb flow/common/route.tcl flow/common/trunk.tcl flow/common/diodes.tcl $$(VIEWS_$(1)) $$(SETUP_$(1))

build/$(1)/routed.odb: build/$(1)/routed.hash
	DESIGN=$(1) STAGE=detail $(BACK_OPENROAD) flow/common/route.tcl > build/$(1)/logs/routed.log 2>&1 \
	  || { tail -30 build/$(1)/logs/routed.log; exit 1; }

# ECO: slew, capacitance and antenna misses left on the routed database
build/$(1)/eco.hash: build/$(1)/routed.odb FORCE
	@$(STAMP) $$@ build/$(1)/routed.odb flow/back.mk flow/common/eco.tcl flow/common/names.tcl flow/common/trunk.tcl flow/common/diodes.tcl constraints/grade.tcl $$(VIEWS_$(1)) $$(SETUP_$(1)) $$(SDC_$(1))

# Passes, each on the extraction of the database before it: nets that a
# pass routes again come out longer than their estimates, and its antenna
# diodes load their nets. A pass whose input meets every limit with a small
# margin changes nothing (FLW-0059 in its log, "0 0" in
# reports/ecoN.changes: repair, antenna rounds); the passes go on until one
# does, ECO_PASSES at most, so that the database that goes on has been
# judged after its last change. Three fixed passes left a slew of 0.927 ns against 0.9 ns at
# sign-off, made by the third pass (runs/release_1_2.rst). eco.odb is the
# last pass's database; a run that ends with a pass that still changed
# something says so (FLW 58 in the make output) and goes on to sign-off.
build/$(1)/eco.odb: build/$(1)/eco.hash
	input=routed; \
	for pass in $$$$(seq 1 $(ECO_PASSES)); do \
	  output=eco$$$$pass; \
	  DESIGN=$(1) ECO_INPUT=$$$$input ECO_OUTPUT=$$$$output ECO_STEP=extract $(BACK_OPENROAD) flow/common/eco.tcl \
	    > build/$(1)/logs/$$$${output}_extract.log 2>&1 || { tail -30 build/$(1)/logs/$$$${output}_extract.log; exit 1; }; \
	  DESIGN=$(1) ECO_INPUT=$$$$input ECO_OUTPUT=$$$$output $(BACK_OPENROAD) flow/common/eco.tcl \
	    > build/$(1)/logs/$$$$output.log 2>&1 || { tail -30 build/$(1)/logs/$$$$output.log; exit 1; }; \
	  input=$$$$output; \
	  changes=$$$$(cat build/$(1)/reports/$$$$output.changes) || exit 1; \
	  echo "$(1): ECO pass $$$$pass: $$$$changes (repair, antenna rounds)"; \
	  [ "$$$$changes" = "0 0" ] && break; \
	  [ $$$$pass -eq $(ECO_PASSES) ] && echo "[WARNING FLW-0058] $(1): the last ECO pass still changed the layout"; \
	done; \
	cp build/$(1)/$$$$input.odb build/$(1)/eco.odb

build/$(1)/final.hash: build/$(1)/eco.odb FORCE
	@$(STAMP) $$@ build/$(1)/eco.odb flow/common/finish.tcl flow/common/names.tcl flow/common/pin_drops.tcl $$(VIEWS_$(1)) $$(SETUP_$(1)) $$(SDC_$(1)) \
	  $$(GDS_LEF_$(1)) $$(GDS_IN_$(1))

build/$(1)/final.gds: build/$(1)/final.hash
	DESIGN=$(1) $(BACK_OPENROAD) flow/common/finish.tcl > build/$(1)/logs/final.log 2>&1 \
	  || { tail -30 build/$(1)/logs/final.log; exit 1; }
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LYT) --output build/$(1)/final/klayout.lyt \
	  --lef-files $$(GDS_LEF_$(1)) --reference-dir build/$(1)/final --map-files $(LAYER_MAP)
	klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/final/$(1).def -rd in_files="$$(GDS_IN_$(1))" \
	  -rd seal_file= -rd out_file=$$@ -rd tech_file=build/$(1)/final/klayout.lyt -rd layer_map=$(LAYER_MAP) \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/gds.log 2>&1 \
	  || { tail -30 build/$(1)/logs/gds.log; exit 1; }
	! grep -E '^\[ERROR\]|[Ww]arning.*(not found|[Cc]ould not)' build/$(1)/logs/gds.log
endef
$(foreach level,$(LEVELS),$(eval $(call back_level,$(level))))

# The routed partition's views replace the quick-tree views of the placed
# one, one corner a session, so the top is built against them.
views-rake_branch: build/rake_branch/views.hash

# The quick views' stamp is settled first, so that their own rule does not
# write over the routed views afterwards. The abstract then gets the antenna
# figures of the routed partition, so that the top's repair and sign-off see
# the gates behind each partition pin.
build/rake_branch/views.hash: build/rake_branch/final.gds flow/rake_branch/views.tcl flow/handoff/check_arcs.tcl scripts/lef_antenna.py
	$(MAKE) build/rake_branch/abstract.hash
	for corner in $(CORNERS); do \
	  DESIGN=rake_branch CORNER=$$corner VIEW_DIR=build/rake_branch/abstract $(BACK_OPENROAD) flow/rake_branch/views.tcl \
	    > build/rake_branch/logs/views_$$corner.log 2>&1 || { tail -30 build/rake_branch/logs/views_$$corner.log; exit 1; }; \
	done
	openroad -python -no_init -exit scripts/lef_antenna.py build/rake_branch/final.odb build/rake_branch/abstract/rake_branch.lef \
	  build/rake_branch/abstract/antenna.lef --report build/rake_branch/reports/lef_antenna.txt \
	  > build/rake_branch/logs/lef_antenna.log 2>&1 || { tail -30 build/rake_branch/logs/lef_antenna.log; exit 1; }
	mv build/rake_branch/abstract/antenna.lef build/rake_branch/abstract/rake_branch.lef
	$(STAMP) $@ build/rake_branch/final.gds flow/rake_branch/views.tcl flow/handoff/check_arcs.tcl scripts/lef_antenna.py $(BRANCH_VIEWS)

# Every level from a clean checkout to GDS, then sign-off. The partition's
# sign-off runs beside the top's layout, and the own checks beside the top's
# sign-off; each keeps its own log, and the target fails after the last if
# any failed.
SIGNOFF_JOBS := 6

signoff:
	$(MAKE) synth
	$(MAKE) views-rake_branch
	@mkdir -p build/signoff
	status=0; \
	signoff run -j $(SIGNOFF_JOBS) --out build/signoff/rake_branch signoff/rake_branch.toml \
	  > build/signoff/rake_branch.log 2>&1 & branch=$$!; \
	$(MAKE) final-rake_top || status=1; \
	wait $$branch || status=1; \
	cat build/signoff/rake_branch.log; \
	$(MAKE) --no-print-directory own-checks > build/signoff/own_checks.log 2>&1 & own=$$!; \
	signoff run -j $(SIGNOFF_JOBS) --out build/signoff/rake_top signoff/rake_top.toml || status=1; \
	wait $$own || status=1; \
	cat build/signoff/own_checks.log; \
	exit $$status

# pictures of the routed levels, shrunk for doc/images (ImageMagick)
.PHONY: images-final
images-final: build/rake_branch/final.gds build/rake_top/final.gds
	for level in rake_branch rake_top; do \
	  DESIGN=$$level STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/common/image.tcl \
	    > build/$$level/logs/image_final.log 2>&1 || { tail build/$$level/logs/image_final.log; exit 1; }; \
	  convert build/$$level/final.png -resize 480x -colors 24 PNG8:doc/images/$$level.png; \
	done
