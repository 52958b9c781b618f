OWN := build/own_checks
OWN_OPENROAD := openroad -exit -no_init -threads 3
OWN_STA := sta -no_init -no_splash -exit
OWN_NOISE := ^grade:\|^OpenROAD \|^Features \|license\|^\[INFO

# final views once the back end has written them, else the placed ones
define own_views
STAGE_$(1) := $$(if $$(wildcard build/$(1)/final.odb),final,placed)
DATABASE_$(1) := $$(if $$(wildcard build/$(1)/final.odb),build/$(1)/final.odb,build/$(1)/placed.odb)
NETLIST_$(1) := $$(if $$(wildcard build/$(1)/final.odb),build/$(1)/final/$(1).v,build/$(1)/placed.v)
SPEF_$(1) := $$(if $$(wildcard build/$(1)/final.odb),build/$(1)/final/$(1).spef)
endef
$(foreach level,$(LEVELS),$(eval $(call own_views,$(level))))

# Flat views mix no stages: the placed ones serve until both levels are final.
FLAT_FINAL := $(and $(SPEF_rake_top),$(SPEF_rake_branch))
FLAT_VIEWS := NETLIST_rake_top=$(NETLIST_rake_top) NETLIST_rake_branch=$(NETLIST_rake_branch) \
	$(if $(FLAT_FINAL),SPEF_rake_top=$(SPEF_rake_top) SPEF_rake_branch=$(SPEF_rake_branch))

.PHONY: own-checks own-checks-refuse scan-shift scan-shift-rake_branch scan-shift-rake_top reset-x reset-x-synth
.PHONY: flat-timing clock-trunks clock-trunks-rake_branch clock-trunks-rake_top clock-latency
.PHONY: utilization read-latency idle-power
.PHONY: scan-shift-refuses reset-x-refuses flat-timing-refuses clock-trunks-refuses clock-latency-refuses
.PHONY: utilization-refuses read-latency-refuses idle-power-refuses grade-refuses
.PHONY: diode-joins antenna-strict antenna-strict-rake_branch antenna-strict-rake_top diode-joins-refuses antenna-strict-refuses
.PHONY: sink-diodes-refuses

# Every check runs, so one miss hides no other, and the target fails after
# the last if any check failed.
OWN_CHECKS := scan-shift-rake_branch scan-shift-rake_top reset-x reset-x-synth flat-timing \
	clock-trunks-rake_branch clock-trunks-rake_top clock-latency utilization read-latency idle-power \
	diode-joins antenna-strict
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own checks FAIL:$$failed"; exit 1; fi; echo "own checks PASS"

own-checks-refuse: scan-shift-refuses reset-x-refuses flat-timing-refuses clock-trunks-refuses clock-latency-refuses \
	utilization-refuses read-latency-refuses idle-power-refuses grade-refuses diode-joins-refuses antenna-strict-refuses \
	sink-diodes-refuses

# scan shift through every chain
scan-shift: scan-shift-rake_branch scan-shift-rake_top

scan-shift-rake_branch:
	tclsh scripts/scan_shift.tcl rake_branch $(STAGE_rake_branch) $(NETLIST_rake_branch)

scan-shift-rake_top:
	tclsh scripts/scan_shift.tcl rake_top $(STAGE_rake_top) $(NETLIST_rake_top) $(NETLIST_rake_branch)

# four-state reset
reset-x:
	tclsh scripts/reset_x.tcl rtl

reset-x-synth:
	tclsh scripts/reset_x.tcl synth

# flat timing, one session for each mode and corner
FLAT_RUNS := func.slow func.fast shift.slow shift.fast
flat-timing:
	@mkdir -p $(OWN); failed=0; for run in $(FLAT_RUNS); do \
	  $(FLAT_VIEWS) MODE=$${run%.*} CORNER=$${run#*.} $(OWN_STA) scripts/flat_timing.tcl \
	    > $(OWN)/flat_timing.$$run.log 2>&1 || failed=1; \
	  grep -h "^flat timing" $(OWN)/flat_timing.$$run.log || { echo "flat timing FAIL ($$run): no result"; failed=1; }; \
	done; exit $$failed

# clock trunks from the routed wires, insertion delay and skew flat
clock-trunks: clock-trunks-rake_branch clock-trunks-rake_top

clock-trunks-rake_branch:
	LEVEL=rake_branch DATABASE=$(DATABASE_rake_branch) $(OWN_OPENROAD) scripts/clock_trunks.tcl 2>&1 | grep -v "$(OWN_NOISE)"

clock-trunks-rake_top:
	LEVEL=rake_top DATABASE=$(DATABASE_rake_top) $(OWN_OPENROAD) scripts/clock_trunks.tcl 2>&1 | grep -v "$(OWN_NOISE)"

clock-latency:
	$(FLAT_VIEWS) CORNER=fast $(OWN_STA) scripts/clock_latency.tcl 2>&1 | grep -v "$(OWN_NOISE)"
	$(FLAT_VIEWS) CORNER=slow $(OWN_STA) scripts/clock_latency.tcl 2>&1 | grep -v "$(OWN_NOISE)"

# targets that sign-off does not measure
utilization:
	DATABASE=$(DATABASE_rake_branch) $(OWN_OPENROAD) scripts/utilization.tcl 2>&1 | grep -v "$(OWN_NOISE)"

# placed cells of both levels, a report and not a check
.PHONY: cell-count
cell-count:
	$(OWN_OPENROAD) scripts/cell_count.tcl 2>&1 | grep -v "$(OWN_NOISE)"

read-latency:
	tclsh scripts/read_latency.tcl

idle-power:
	$(FLAT_VIEWS) tclsh scripts/idle_power.tcl

# port diodes reached from the port's pin on its own layer and below
OWN_PYTHON := openroad -python -threads 1

diode-joins:
	@failed=0; for level in $(LEVELS); do \
	  LEVEL=$$level DATABASE=build/$$level/final.odb $(OWN_PYTHON) scripts/diode_joins.py 2>&1 \
	    | grep -v "$(OWN_NOISE)\|ORD-0039" || failed=1; \
	done; exit $$failed

# The kit's antenna deck counts a diode or a driver at every layer once the
# net has one, even where only a higher metal joins it. The strict copy
# counts each from the layer that joins it on, as the sign-off command's help
# gives it (closing, ihp-sg13g2), which also lets a ratio up to 220 stand. A
# kit deck that no longer takes every edit would run as the stock deck, so
# the copy is checked for all of them.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS := 3
ANTENNA_TIMEOUT := 5400
ANTENNA_LEVELS := $(addprefix antenna-strict-,$(LEVELS))

$(OWN)/antenna/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.edit
	@grep -q "put('has_diode', 0)" $@.edit && grep -q '{ "d" => diode, var =>' $@.edit \
	  && grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $@.edit && grep -q "^script_dir = '$(ANTENNA_DECKS)'" $@.edit \
	  || { echo "antenna strict FAIL: $< no longer takes the strict edits"; rm -f $@.edit; exit 1; }
	mv $@.edit $@

antenna-strict:
	@failed=0; for level in $(LEVELS); do $(MAKE) --no-print-directory antenna-strict-$$level || failed=1; done; exit $$failed

# The deck writes a relative report path beside its input, so the path is
# made absolute.
$(ANTENNA_LEVELS): antenna-strict-%: $(OWN)/antenna/strict.drc
	@rm -f $(OWN)/antenna/$*.lyrdb
	@test -f build/$*/final.gds || { echo "antenna strict FAIL ($*): no build/$*/final.gds"; exit 1; }
	@echo "antenna strict ($*): KLayout at $(ANTENNA_THREADS) threads from $$(date +%T)"
	@timeout $(ANTENNA_TIMEOUT) klayout -b -r $(OWN)/antenna/strict.drc -rd input=build/$*/final.gds -rd topcell=$* \
	  -rd report=$(abspath $(OWN))/antenna/$*.lyrdb -rd threads=$(ANTENNA_THREADS) > $(OWN)/antenna/$*.log 2>&1 \
	  || { echo "antenna strict FAIL ($*): KLayout stopped or ran out of time at $$(date +%T), see $(OWN)/antenna/$*.log"; exit 1; }
	@echo "antenna strict ($*): KLayout done at $$(date +%T)"
	@LEVEL=$* REPORT=$(OWN)/antenna/$*.lyrdb DATABASE=build/$*/final.odb PARTITION_DATABASE=build/rake_branch/final.odb \
	  LEFS="$(GDS_LEF_rake_branch)" $(OWN_PYTHON) scripts/antenna_strict.py 2>&1 | grep -v "$(OWN_NOISE)\|ORD-0039"

# Each check must refuse its bad input from tests/cases.
scan-shift-refuses:
	@mkdir -p $(OWN)/refuse
	DATABASE=$(DATABASE_rake_top) EDIT=tests/cases/scan_reset_in_shift/edit.tcl OUT=$(OWN)/refuse/scan_rake_top.v \
	  $(OWN_OPENROAD) scripts/edited_netlist.tcl > $(OWN)/refuse/scan_edit.log 2>&1
	if tclsh scripts/scan_shift.tcl rake_top edited $(OWN)/refuse/scan_rake_top.v $(NETLIST_rake_branch) \
	    > $(OWN)/refuse/scan.log 2>&1; then echo "scan shift passed a reset bypass without its select"; exit 1; fi
	grep "wrong" $(OWN)/refuse/scan.log

reset-x-refuses:
	@mkdir -p $(OWN)/refuse
	if tclsh scripts/reset_x.tcl rtl tests/cases/reset_x_psum_first/lane_combiner.patch > $(OWN)/refuse/reset_x.log 2>&1; then \
	  echo "reset X passed a psum_first without reset"; exit 1; fi
	grep "with an unknown control output" $(OWN)/refuse/reset_x.log

flat-timing-refuses:
	@mkdir -p $(OWN)/refuse
	if $(FLAT_VIEWS) MODE=func CORNER=slow EXTRA_SDC=tests/cases/flat_timing_margin/margin.sdc $(OWN_STA) \
	    scripts/flat_timing.tcl > $(OWN)/refuse/flat_timing.log 2>&1; then \
	  echo "flat timing passed a 5 ns setup margin"; exit 1; fi
	grep "^flat timing FAIL.*setup -" $(OWN)/refuse/flat_timing.log

clock-trunks-refuses:
	@mkdir -p $(OWN)/refuse
	DESIGN=rake_branch EDIT=tests/cases/clock_trunk_metal2/route.tcl OUT=$(OWN)/refuse/trunk.odb \
	  $(OWN_OPENROAD) flow/common/edit.tcl > $(OWN)/refuse/trunk_edit.log 2>&1
	if LEVEL=rake_branch DATABASE=$(OWN)/refuse/trunk.odb $(OWN_OPENROAD) scripts/clock_trunks.tcl \
	    > $(OWN)/refuse/trunk.log 2>&1; then echo "clock trunks passed a trunk on Metal2"; exit 1; fi
	grep "on Metal2" $(OWN)/refuse/trunk.log

clock-latency-refuses:
	@mkdir -p $(OWN)/refuse
	if $(FLAT_VIEWS) EXTRA_SDC=tests/cases/clock_latency_derate/derate.sdc $(OWN_STA) scripts/clock_latency.tcl \
	    > $(OWN)/refuse/clock_latency.log 2>&1; then echo "clock latency passed tripled late cell delays"; exit 1; fi
	grep "^clock latency FAIL: clk_core insertion" $(OWN)/refuse/clock_latency.log

utilization-refuses:
	@mkdir -p $(OWN)/refuse
	DESIGN=rake_branch EDIT=tests/cases/utilization_missing_sram/edit.tcl OUT=$(OWN)/refuse/utilization.odb \
	  $(OWN_OPENROAD) flow/common/edit.tcl > $(OWN)/refuse/utilization_edit.log 2>&1
	if DATABASE=$(OWN)/refuse/utilization.odb $(OWN_OPENROAD) scripts/utilization.tcl > $(OWN)/refuse/utilization.log 2>&1; then \
	  echo "utilization passed a partition without its estimate SRAM"; exit 1; fi
	grep "^utilization FAIL: partition" $(OWN)/refuse/utilization.log

read-latency-refuses:
	@mkdir -p $(OWN)/refuse
	if tclsh scripts/read_latency.tcl tests/cases/read_latency_three_stages/partial_adder.patch > $(OWN)/refuse/read_latency.log 2>&1; then \
	  echo "read latency passed three more stages"; exit 1; fi
	grep "^read latency FAIL: ping-pong" $(OWN)/refuse/read_latency.log

idle-power-refuses:
	@mkdir -p $(OWN)/refuse
	DATABASE=$(DATABASE_rake_top) EDIT=tests/cases/idle_power_gates_open/edit.tcl OUT=$(OWN)/refuse/power_rake_top.v \
	  $(OWN_OPENROAD) scripts/edited_netlist.tcl > $(OWN)/refuse/power_edit.log 2>&1
	if $(FLAT_VIEWS) NETLIST_rake_top=$(OWN)/refuse/power_rake_top.v OWN_POWER=$(OWN)/refuse/power \
	    tclsh scripts/idle_power.tcl > $(OWN)/refuse/idle_power.log 2>&1; then \
	  echo "idle power passed clock gates that never close"; exit 1; fi
	grep "^idle power FAIL: idle" $(OWN)/refuse/idle_power.log

# A kit without its transition limit stops the grade set-up, and a requirement
# looser than the kit comes out at the kit's figure.
grade-refuses:
	@mkdir -p $(OWN)/refuse
	if GRADE_LIBS=tests/cases/grade_no_transition/stdcell.lib tclsh constraints/grade.tcl > $(OWN)/refuse/grade_libs.log 2>&1; then \
	  echo "grade passed a kit Liberty without max_transition"; exit 1; fi
	grep "^grade: no transition or fanout limit" $(OWN)/refuse/grade_libs.log
	GRADE_OVERRIDE=tests/cases/grade_loose_transition/requirement.tcl tclsh constraints/grade.tcl > $(OWN)/refuse/grade_loose.log 2>&1
	@line=$$(grep "^grade: max transition" $(OWN)/refuse/grade_loose.log) || { echo "grade printed no transition line"; exit 1; }; \
	  echo "$$line"; \
	  data=$$(echo "$$line" | sed -n 's/^grade: max transition data \([0-9.]*\) ns, .*(kit \([0-9.]*\) ns)$$/\1/p'); \
	  kit=$$(echo "$$line" | sed -n 's/^grade: max transition data \([0-9.]*\) ns, .*(kit \([0-9.]*\) ns)$$/\2/p'); \
	  if [ -z "$$data" ] || [ "$$data" != "$$(printf %.3f "$$kit")" ]; then \
	    echo "grade kept a 3.0 ns requirement above the kit's $$kit ns"; exit 1; fi

diode-joins-refuses:
	@mkdir -p $(OWN)/refuse
	DATABASE=build/rake_branch/final.odb OUT=$(OWN)/refuse/diode_joins.odb \
	  openroad -exit -no_init -threads 1 tests/cases/diode_joins_port_edits/edit.tcl > $(OWN)/refuse/diode_joins_edit.log 2>&1
	if LEVEL=rake_branch DATABASE=$(OWN)/refuse/diode_joins.odb $(OWN_PYTHON) scripts/diode_joins.py \
	    > $(OWN)/refuse/diode_joins.log 2>&1; then echo "diode joins passed a port without its diode"; exit 1; fi
	grep "^  smp_first: no diode of its own" $(OWN)/refuse/diode_joins.log
	grep "^  smp_valid: net .* has no routed wire" $(OWN)/refuse/diode_joins.log
	grep "^diode joins FAIL" $(OWN)/refuse/diode_joins.log

# The flow's guard on the diodes beside the gates that partition outputs
# drive: it passes the top's placed database and refuses a copy without one
# of them.
sink-diodes-refuses: build/rake_top/placed.odb
	@mkdir -p $(OWN)/refuse
	DATABASE=build/rake_top/placed.odb openroad -exit -no_init -threads 1 scripts/sink_diodes.tcl \
	  > $(OWN)/refuse/sink_diodes_placed.log 2>&1 || { tail $(OWN)/refuse/sink_diodes_placed.log; exit 1; }
	grep "FLW-0029" $(OWN)/refuse/sink_diodes_placed.log
	DATABASE=build/rake_top/placed.odb OUT=$(OWN)/refuse/sink_diodes.odb \
	  openroad -exit -no_init -threads 1 tests/cases/sink_diode_removed/edit.tcl > $(OWN)/refuse/sink_diodes_edit.log 2>&1 \
	  || { tail $(OWN)/refuse/sink_diodes_edit.log; exit 1; }
	if DATABASE=$(OWN)/refuse/sink_diodes.odb openroad -exit -no_init -threads 1 scripts/sink_diodes.tcl \
	    > $(OWN)/refuse/sink_diodes.log 2>&1; then echo "the sink diode guard passed a gate without its diode"; exit 1; fi
	@echo "the sink diode guard refused the gate without its diode, as it must:"
	grep "ERROR FLW-0079" $(OWN)/refuse/sink_diodes.log

# a window of the partition around one port pin, quick to run
antenna-strict-refuses: $(OWN)/antenna/strict.drc
	@mkdir -p $(OWN)/refuse
	@rm -f $(OWN)/refuse/antenna.gds $(OWN)/refuse/antenna.lyrdb
	DATABASE=build/rake_branch/final.odb GDS=build/rake_branch/final.gds OUT=$(OWN)/refuse/antenna.gds \
	  $(OWN_PYTHON) tests/cases/antenna_port_without_diode/edit.py > $(OWN)/refuse/antenna_edit.log 2>&1
	klayout -b -r $(OWN)/antenna/strict.drc -rd input=$(OWN)/refuse/antenna.gds -rd topcell=rake_branch \
	  -rd report=$(abspath $(OWN))/refuse/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(OWN)/refuse/antenna_klayout.log 2>&1
	if LEVEL=rake_branch REPORT=$(OWN)/refuse/antenna.lyrdb DATABASE=build/rake_branch/final.odb LEFS="$(GDS_LEF_rake_branch)" \
	    $(OWN_PYTHON) scripts/antenna_strict.py > $(OWN)/refuse/antenna.log 2>&1; then \
	  echo "antenna strict passed 1 mm of Metal2 on a port without its diode"; exit 1; fi
	grep "on net est_addr\[3\]" $(OWN)/refuse/antenna.log
	grep "^antenna strict FAIL" $(OWN)/refuse/antenna.log
