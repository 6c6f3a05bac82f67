# LAYOUT: FLOORPLAN TO DETAILED PLACEMENT

FLOW_HOME ?= /opt/orfs/flow
PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/syn/defrag.synth.v
PNR_SDC ?= flow/constraints/defrag_func.sdc
PNR_CHECK_INPUT ?= $(PNR_DIR)/8_scan_stitch.odb
PNR_ENV = FLOW_HOME=$(FLOW_HOME) PNR_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC)
PNR_TOOL = laypnr -threads $(THREADS) -no_splash -exit
PNR_COMMON = flow/setup.tcl flow/settings.tcl flow/clock_schedule.tsv
PNR_CONSTRAINTS = $(sort $(PNR_SDC) $(wildcard flow/constraints/*.sdc))

.PHONY: floorplan place place-gpl picture check-floorplan check-floorplan-case pnr-force

# Each stage runs again only when the content of its inputs changes: the stamp is rewritten only then,
# and the stage's database is removed before the stage runs, so a failed stage never leaves an old one.
# $(1) stage, $(2) script, $(3) inputs besides the script, $(4) what the stage writes
define pnr_stage
$(PNR_DIR)/stamps/$(1).md5: $(3) pnr-force
	@mkdir -p $$(@D)
	@{ md5sum $(2) $(PNR_COMMON) $(3); echo "$(PNR_NETLIST) $(PNR_SDC)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(4): $(PNR_DIR)/stamps/$(1).md5
	@mkdir -p $(PNR_DIR)/logs
	@rm -f $(4) $(PNR_DIR)/$(1).def
	set -o pipefail; $$(PNR_ENV) $(PNR_TOOL) $(2) 2>&1 | tee $(PNR_DIR)/logs/$(1).log
endef

$(eval $(call pnr_stage,1_floorplan,flow/floorplan.tcl,$(PNR_NETLIST),$(PNR_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,2_macros,flow/macros.tcl,$(PNR_DIR)/1_floorplan.odb,$(PNR_DIR)/2_macros.odb))
$(eval $(call pnr_stage,3_taps,flow/taps.tcl,$(PNR_DIR)/2_macros.odb,$(PNR_DIR)/3_taps.odb))
$(eval $(call pnr_stage,4_power_grid,flow/power_grid.tcl,$(PNR_DIR)/3_taps.odb,$(PNR_DIR)/4_power_grid.odb))
$(eval $(call pnr_stage,5_pins,flow/pins.tcl,$(PNR_DIR)/4_power_grid.odb,$(PNR_DIR)/5_pins.odb))
$(eval $(call pnr_stage,6_scan_swap,flow/scan/swap.tcl,$(PNR_DIR)/5_pins.odb,$(PNR_DIR)/6_scan_swap.odb))
$(eval $(call pnr_stage,7_global_place,flow/global_place.tcl,$(PNR_DIR)/6_scan_swap.odb $(PNR_CONSTRAINTS),$(PNR_DIR)/7_global_place.odb))
$(eval $(call pnr_stage,8_scan_stitch,flow/scan/stitch.tcl,$(PNR_DIR)/7_global_place.odb flow/scan/clock_domains.tcl $(PNR_CONSTRAINTS),$(PNR_DIR)/8_scan_stitch.odb))
$(eval $(call pnr_stage,9_detail_place,flow/detail_place.tcl,$(PNR_DIR)/8_scan_stitch.odb $(PNR_CONSTRAINTS),$(PNR_DIR)/9_detail_place.odb))
$(eval $(call pnr_stage,10_reports,flow/reports.tcl,$(PNR_DIR)/9_detail_place.odb $(PNR_CONSTRAINTS),$(PNR_DIR)/reports/placement.rpt))

floorplan: $(PNR_DIR)/5_pins.odb
place-gpl: $(PNR_DIR)/8_scan_stitch.odb
place: $(PNR_DIR)/reports/placement.rpt

# PICTURE
$(PNR_DIR)/defrag_placed.png: $(PNR_DIR)/9_detail_place.odb flow/picture.tcl flow/settings.tcl
	set -o pipefail; FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(abspath $(PNR_DIR)/9_detail_place.def) PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl 2>&1 | tee $(PNR_DIR)/logs/picture.log
	@test -s $@

picture: $(PNR_DIR)/defrag_placed.png

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(PNR_CHECK_INPUT)
	@mkdir -p $(PNR_DIR)/logs
	set -o pipefail; $(PNR_ENV) CHECK_INPUT=$(PNR_CHECK_INPUT) $(PNR_TOOL) flow/checks/floorplan.tcl 2>&1 | tee $(PNR_DIR)/logs/check_floorplan.log

# The check must refuse a placement with one buffer turned upside down.
PNR_CASE_DEF = $(PNR_DIR)/cases/rotated_macro.def
check-floorplan-case: $(PNR_DIR)/8_scan_stitch.odb
	@mkdir -p $(PNR_DIR)/cases
	$(PNR_ENV) CASE_INPUT=$(PNR_DIR)/8_scan_stitch.odb CASE_OUTPUT=$(PNR_CASE_DEF) $(PNR_TOOL) tests/cases/rotated_macro.tcl
	@if $(MAKE) --no-print-directory check-floorplan PNR_CHECK_INPUT=$(PNR_CASE_DEF); then \
	    echo "check-floorplan passed a rotated macro"; exit 1; \
	else echo "check-floorplan refused the rotated macro, as it should"; fi

pnr-force:

# LAYOUT: CLOCK TREES TO THE FINAL VIEWS

PNR_SHIFT_SDC ?= flow/constraints/defrag_shift.sdc
PNR_ENV += SHIFT_SDC=$(PNR_SHIFT_SDC)
PNR_FINAL = $(PNR_DIR)/final
PNR_PLATFORM = $(FLOW_HOME)/platforms/asap7
PNR_LEFS = $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PNR_PLATFORM)/lef/fakeregfile_128x64.lef $(PNR_PLATFORM)/lef/fakeram7_64x28.lef
PNR_CELL_GDS = $(foreach vt,R L SL,$(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PNR_PYTHON ?= $(or $(PYTHON_EXE),python3)
PNR_TIMED = $(PNR_CONSTRAINTS) $(PNR_SHIFT_SDC)

.PHONY: cts route final

$(eval $(call pnr_stage,11_clock_tree,flow/clock_tree.tcl,$(PNR_DIR)/9_detail_place.odb $(PNR_TIMED),$(PNR_DIR)/11_clock_tree.odb))
$(eval $(call pnr_stage,12_clock_schedule,flow/clock_schedule.tcl,$(PNR_DIR)/11_clock_tree.odb $(PNR_TIMED),$(PNR_DIR)/12_clock_schedule.odb))
$(eval $(call pnr_stage,13_test_clock,flow/test_clock.tcl,$(PNR_DIR)/12_clock_schedule.odb flow/scan/clock_domains.tcl $(PNR_TIMED),$(PNR_DIR)/13_test_clock.odb))
$(eval $(call pnr_stage,14_repair,flow/repair.tcl,$(PNR_DIR)/13_test_clock.odb $(PNR_TIMED),$(PNR_DIR)/14_repair.odb))
$(eval $(call pnr_stage,15_global_route,flow/global_route.tcl,$(PNR_DIR)/14_repair.odb $(PNR_TIMED),$(PNR_DIR)/15_global_route.odb))
$(eval $(call pnr_stage,16_detail_route,flow/detail_route.tcl,$(PNR_DIR)/15_global_route.odb $(PNR_TIMED),$(PNR_DIR)/16_detail_route.odb))
$(eval $(call pnr_stage,17_test_clock_trim,flow/test_clock_trim.tcl,$(PNR_DIR)/16_detail_route.odb flow/scan/clock_domains.tcl $(PNR_TIMED),$(PNR_DIR)/17_test_clock_trim.odb))
$(eval $(call pnr_stage,18_hold_FF,flow/hold_repair.tcl,$(PNR_DIR)/17_test_clock_trim.odb $(PNR_TIMED),$(PNR_DIR)/18_hold_FF.odb))
$(eval $(call pnr_stage,19_hold_SS,flow/hold_repair.tcl,$(PNR_DIR)/18_hold_FF.odb $(PNR_TIMED),$(PNR_DIR)/19_hold_SS.odb))
$(eval $(call pnr_stage,20_finish,flow/finish.tcl,$(PNR_DIR)/19_hold_SS.odb $(PNR_TIMED),$(PNR_FINAL)/defrag.odb))

# Hold is repaired on the routed database one corner at a time, the fast corner first.
$(PNR_DIR)/18_hold_FF.odb: PNR_ENV += HOLD_CORNER=FF HOLD_INPUT=17_test_clock_trim HOLD_OUTPUT=18_hold_FF
$(PNR_DIR)/19_hold_SS.odb: PNR_ENV += HOLD_CORNER=SS HOLD_INPUT=18_hold_FF HOLD_OUTPUT=19_hold_SS

# The last stage writes the DEF, the netlist and the parasitics beside the database.
$(PNR_FINAL)/defrag.def $(PNR_FINAL)/defrag.v $(PNR_FINAL)/defrag.spef: $(PNR_FINAL)/defrag.odb
	@test -s $@

# GDS
# The fakeram and fakeregfile have no layout of their own, so their cells stay empty; the decks treat
# them as black boxes.
$(PNR_FINAL)/defrag.gds: $(PNR_FINAL)/defrag.def flow/gds.py
	@rm -f $@
	set -o pipefail; $(PNR_PYTHON) flow/gds.py --tech $(PNR_PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(PNR_LEFS)) \
	    $(addprefix --cells ,$(PNR_CELL_GDS)) --allow-empty 'fake.*' --top defrag --def $< --output $@ 2>&1 | tee $(PNR_DIR)/logs/gds.log
	@test -s $@

# ROUTED PICTURE
$(PNR_DIR)/defrag_routed.png: $(PNR_FINAL)/defrag.def flow/routed_picture.tcl flow/settings.tcl
	set -o pipefail; FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(abspath $<) PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -no_splash -exit flow/routed_picture.tcl 2>&1 | tee $(PNR_DIR)/logs/routed_picture.log
	@test -s $@

cts: $(PNR_DIR)/13_test_clock.odb
route: $(PNR_DIR)/19_hold_SS.odb
final: $(PNR_FINAL)/defrag.def $(PNR_FINAL)/defrag.v $(PNR_FINAL)/defrag.gds $(PNR_DIR)/defrag_routed.png

# HAND-OFF VIEWS
# Each corner's timing model is written in a session of its own. The netlist, parasitics, GDS and the
# constraints with the schedule table are copied beside them.
PNR_VIEWS = $(PNR_DIR)/views
PNR_VIEW_CORNERS = SS FF

$(PNR_VIEWS)/defrag_%.lib: $(PNR_FINAL)/defrag.odb $(PNR_FINAL)/defrag.spef flow/views.tcl $(PNR_COMMON) $(PNR_CONSTRAINTS)
	@mkdir -p $(PNR_VIEWS) $(PNR_DIR)/logs
	@rm -f $@
	set -o pipefail; FLOW_HOME=$(FLOW_HOME) PNR_DIR=$(PNR_DIR) VIEW_CORNER=$* VIEW_DIR=$(PNR_VIEWS) $(PNR_TOOL) flow/views.tcl \
	    2>&1 | tee $(PNR_DIR)/logs/views_$*.log
	@test -s $@

$(PNR_VIEWS)/defrag.lef: $(PNR_VIEWS)/defrag_SS.lib
	@test -s $@

.PHONY: views
views: $(foreach corner,$(PNR_VIEW_CORNERS),$(PNR_VIEWS)/defrag_$(corner).lib) $(PNR_VIEWS)/defrag.lef \
  $(PNR_FINAL)/defrag.v $(PNR_FINAL)/defrag.spef $(PNR_FINAL)/defrag.gds
	@mkdir -p $(PNR_VIEWS)/constraints
	cp $(PNR_FINAL)/defrag.v $(PNR_FINAL)/defrag.spef $(PNR_FINAL)/defrag.gds $(PNR_VIEWS)/
	cp flow/constraints/*.sdc flow/clock_schedule.tsv $(PNR_VIEWS)/constraints/
	@ls -l $(PNR_VIEWS)

# EXTRACTION AGAINST SIGN-OFF
# Hold slack at each endpoint with the flow's extraction and with the parasitics of the last sign-off run,
# which set the routed hold margin.
COMPARE_SPEF_DIR ?= $(BUILD)/signoff/defrag/parasitics

.PHONY: compare-extraction
compare-extraction: $(PNR_FINAL)/defrag.odb
	@mkdir -p $(PNR_DIR)/logs
	for corner in $(PNR_VIEW_CORNERS); do \
	  $(PNR_ENV) COMPARE_CORNER=$$corner COMPARE_SPEF=$(COMPARE_SPEF_DIR)/$$corner.spef $(PNR_TOOL) flow/compare_extraction.tcl \
	    > $(PNR_DIR)/logs/compare_extraction_$$corner.log 2>&1 || { tail -5 $(PNR_DIR)/logs/compare_extraction_$$corner.log; exit 1; }; \
	  grep '^COMPARE' $(PNR_DIR)/logs/compare_extraction_$$corner.log; \
	done
