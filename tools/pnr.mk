# LAYOUT: FLOORPLAN TO DETAILED PLACEMENT

FLOW_HOME ?= /opt/orfs/flow
PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/syn/defrag.synth.v
PNR_SDC ?= flow/constraints/defrag_func.sdc
PNR_CHECK_INPUT ?= $(PNR_DIR)/8_scan_stitch.odb
# A speed grade gives its own settings files, schedule table and core period; the releases at 1.0625 GHz
# leave all three empty.
PNR_GRADE_SETTINGS ?=
PNR_SCHEDULE ?= flow/clock_schedule.tsv
CORE_PERIOD ?=
PNR_ENV = FLOW_HOME=$(FLOW_HOME) PNR_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC) \
  GRADE_SETTINGS="$(PNR_GRADE_SETTINGS)" CLOCK_SCHEDULE=$(PNR_SCHEDULE) CORE_PERIOD=$(CORE_PERIOD)
PNR_TOOL = laypnr -threads $(THREADS) -no_splash -exit
PNR_COMMON = flow/setup.tcl flow/settings.tcl $(PNR_SCHEDULE) $(PNR_GRADE_SETTINGS)
PNR_CONSTRAINTS = $(sort $(PNR_SDC) $(wildcard flow/constraints/*.sdc))

.PHONY: floorplan place place-gpl picture check-floorplan check-floorplan-case pnr-force

# Each stage runs again only when the content of its inputs changes: the stamp is rewritten only then,
# and the stage's database is removed before the stage runs, so a failed stage never leaves an old one.
# $(1) stage, $(2) script, $(3) inputs besides the script, $(4) what the stage writes
define pnr_stage
$(PNR_DIR)/stamps/$(1).md5: $(3) pnr-force
	@mkdir -p $$(@D)
	@{ md5sum $(2) $(PNR_COMMON) $(3); echo "$(PNR_NETLIST) $(PNR_SDC)$(if $(CORE_PERIOD), $(CORE_PERIOD))"; } > $$@.new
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
# A drop-in grade places its pins from the released layout's table instead.
PNR_PINS_SCRIPT ?= flow/pins.tcl
PNR_PINS_TABLE ?=
$(eval $(call pnr_stage,5_pins,$(PNR_PINS_SCRIPT),$(PNR_DIR)/4_power_grid.odb $(PNR_PINS_TABLE),$(PNR_DIR)/5_pins.odb))
$(eval $(call pnr_stage,6_scan_swap,flow/scan/swap.tcl,$(PNR_DIR)/5_pins.odb,$(PNR_DIR)/6_scan_swap.odb))
$(eval $(call pnr_stage,7_global_place,flow/global_place.tcl,$(PNR_DIR)/6_scan_swap.odb $(PNR_CONSTRAINTS),$(PNR_DIR)/7_global_place.odb))
$(eval $(call pnr_stage,8_scan_stitch,flow/scan/stitch.tcl,$(PNR_DIR)/7_global_place.odb flow/scan/clock_domains.tcl flow/scan/spares.tcl $(PNR_CONSTRAINTS),$(PNR_DIR)/8_scan_stitch.odb))
$(eval $(call pnr_stage,9_detail_place,flow/detail_place.tcl,$(PNR_DIR)/8_scan_stitch.odb $(PNR_CONSTRAINTS),$(PNR_DIR)/9_detail_place.odb))
$(eval $(call pnr_stage,10_reports,flow/reports.tcl,$(PNR_DIR)/9_detail_place.odb flow/endpoint_classes.tcl $(PNR_CONSTRAINTS),$(PNR_DIR)/reports/placement.rpt))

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

# FAILING ENDPOINTS BY CLASS
# At any stage: the unit of the start point to the unit of the end point, with the worst path of each class.
CLASSES_STAGE ?= 9_detail_place
CLASSES_SPEF ?=

.PHONY: classes
classes: $(PNR_DIR)/$(CLASSES_STAGE).odb flow/endpoint_classes.tcl
	@mkdir -p $(PNR_DIR)/logs
	set -o pipefail; $(PNR_ENV) CLASSES_STAGE=$(CLASSES_STAGE) CLASSES_SPEF=$(CLASSES_SPEF) $(PNR_TOOL) flow/classes.tcl \
	  > $(PNR_DIR)/logs/classes_$(CLASSES_STAGE).log 2>&1 || { tail -20 $(PNR_DIR)/logs/classes_$(CLASSES_STAGE).log; exit 1; }
	@head -30 $(PNR_DIR)/reports/$(CLASSES_STAGE)_classes.rpt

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
# A release may return cells to a slower threshold on the routed wires before the hold passes.
PNR_HOLD_INPUT ?= 17_test_clock_trim
$(eval $(call pnr_stage,17_recovery,flow/vt_recovery.tcl,$(PNR_DIR)/17_test_clock_trim.odb $(PNR_TIMED),$(PNR_DIR)/17_recovery.odb))
$(eval $(call pnr_stage,18_hold_FF,flow/hold_repair.tcl,$(PNR_DIR)/$(PNR_HOLD_INPUT).odb $(PNR_TIMED),$(PNR_DIR)/18_hold_FF.odb))
$(eval $(call pnr_stage,19_hold_SS,flow/hold_repair.tcl,$(PNR_DIR)/18_hold_FF.odb $(PNR_TIMED),$(PNR_DIR)/19_hold_SS.odb))
$(eval $(call pnr_stage,20_finish,flow/finish.tcl,$(PNR_DIR)/19_hold_SS.odb $(PNR_TIMED),$(PNR_FINAL)/defrag.odb))

# Hold is repaired on the routed database one corner at a time, the fast corner first.
$(PNR_DIR)/17_recovery.odb: private PNR_ENV += RECOVERY_INPUT=17_test_clock_trim RECOVERY_OUTPUT=17_recovery
$(PNR_DIR)/18_hold_FF.odb: private PNR_ENV += HOLD_CORNER=FF HOLD_INPUT=$(PNR_HOLD_INPUT) HOLD_OUTPUT=18_hold_FF
$(PNR_DIR)/19_hold_SS.odb: private PNR_ENV += HOLD_CORNER=SS HOLD_INPUT=18_hold_FF HOLD_OUTPUT=19_hold_SS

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
# Each mode and corner is written in a session of its own: the timing model, and the constraints with
# the port delays in numbers. The functional models keep their old names. The netlist, parasitics, GDS,
# the block's own constraints and the schedule table are copied beside them.
PNR_VIEWS = $(PNR_DIR)/views
PNR_VIEW_CORNERS = SS FF
PNR_VIEW_MODES = func shift
PNR_VIEW_MODELS = $(foreach corner,$(PNR_VIEW_CORNERS),$(PNR_VIEWS)/defrag_$(corner).lib $(PNR_VIEWS)/defrag_shift_$(corner).lib)
PNR_VIEW_SDCS = $(foreach mode,$(PNR_VIEW_MODES),$(foreach corner,$(PNR_VIEW_CORNERS),$(PNR_VIEWS)/constraints/defrag_$(mode)_$(corner).sdc))
PNR_VIEW_ENV = FLOW_HOME=$(FLOW_HOME) PNR_DIR=$(PNR_DIR) GRADE_SETTINGS="$(PNR_GRADE_SETTINGS)" CLOCK_SCHEDULE=$(PNR_SCHEDULE) CORE_PERIOD=$(CORE_PERIOD)

# $(1) mode_corner or corner
pnr_view_mode = $(if $(findstring _,$(1)),$(firstword $(subst _, ,$(1))),func)
pnr_view_corner = $(lastword $(subst _, ,$(1)))

$(PNR_VIEWS)/defrag_%.lib: $(PNR_FINAL)/defrag.odb $(PNR_FINAL)/defrag.spef flow/views.tcl $(PNR_COMMON) $(PNR_TIMED)
	@mkdir -p $(PNR_VIEWS) $(PNR_DIR)/logs
	@rm -f $@
	set -o pipefail; $(PNR_VIEW_ENV) VIEW_MODE=$(call pnr_view_mode,$*) VIEW_CORNER=$(call pnr_view_corner,$*) VIEW_DIR=$(PNR_VIEWS) \
	    $(PNR_TOOL) flow/views.tcl 2>&1 | tee $(PNR_DIR)/logs/views_$*.log
	@test -s $@

$(PNR_VIEWS)/defrag.lef: $(PNR_VIEWS)/defrag_SS.lib
	@test -s $@

$(PNR_VIEWS)/constraints/defrag_%.sdc: $(PNR_FINAL)/defrag.odb $(PNR_FINAL)/defrag.spef flow/views_constraints.tcl $(PNR_COMMON) $(PNR_TIMED)
	@mkdir -p $(@D) $(PNR_DIR)/logs
	@rm -f $@
	set -o pipefail; $(PNR_VIEW_ENV) VIEW_CORNER=$(call pnr_view_corner,$*) \
	    VIEW_SDC=flow/constraints/defrag_$(call pnr_view_mode,$*).sdc VIEW_SDC_OUTPUT=$@ \
	    $(PNR_TOOL) flow/views_constraints.tcl 2>&1 | tee $(PNR_DIR)/logs/views_sdc_$*.log
	@test -s $@

.PHONY: views
views: $(PNR_VIEW_MODELS) $(PNR_VIEWS)/defrag.lef $(PNR_VIEW_SDCS) $(PNR_FINAL)/defrag.v $(PNR_FINAL)/defrag.spef $(PNR_FINAL)/defrag.gds
	@mkdir -p $(PNR_VIEWS)/constraints
	cp $(PNR_FINAL)/defrag.v $(PNR_FINAL)/defrag.spef $(PNR_FINAL)/defrag.gds $(PNR_VIEWS)/
	cp flow/constraints/*.sdc $(PNR_VIEWS)/constraints/
	cp $(PNR_SCHEDULE) $(PNR_VIEWS)/constraints/clock_schedule.tsv
	@ls -l $(PNR_VIEWS)

# PLAIN CONSTRAINTS AGAINST THE BLOCK'S OWN
# Each mode and corner is timed twice on the routed block, with the block's constraints and with the
# plain ones. The worst setup and hold slack of the block, of each port group and of each port must agree
# within 1 ps, but an output may come out tighter in the plain constraints.
VIEWS_CHECK_DIR = $(PNR_DIR)/views_check
VIEWS_CASE_PORT ?= dm_data[0]

# $(1) mode, $(2) corner, $(3) constraints, $(4) figures, $(5) log, $(6) reference figures for a comparison
define views_sdc_run
$(PNR_VIEW_ENV) VIEW_MODE=$(1) VIEW_CORNER=$(2) CHECK_SDC=$(3) CHECK_FIGURES=$(4) $(if $(6),CHECK_REFERENCE=$(6)) \
  $(PNR_TOOL) flow/checks/views_sdc.tcl > $(5) 2>&1
endef

.PHONY: views-check views-check-case
views-check: $(PNR_VIEW_SDCS)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; for mode in $(PNR_VIEW_MODES); do for corner in $(PNR_VIEW_CORNERS); do \
	  view=$(VIEWS_CHECK_DIR)/$${mode}_$$corner; \
	  $(call views_sdc_run,$$mode,$$corner,flow/constraints/defrag_$$mode.sdc,$$view.original.tsv,$$view.original.log) \
	    || { tail -5 $$view.original.log; exit 1; }; \
	  $(call views_sdc_run,$$mode,$$corner,$(PNR_VIEWS)/constraints/defrag_$${mode}_$$corner.sdc,$$view.plain.tsv,$$view.plain.log,$$view.original.tsv) \
	    || status=1; \
	  grep -E '^(func|shift) |^FAIL|^VIEWS SDC' $$view.plain.log || { tail -5 $$view.plain.log; status=1; }; \
	done; done; exit $$status

# A copy of the functional SS constraints has one input delay 5 ps later, and the check must name that port.
views-check-case: $(PNR_VIEWS)/constraints/defrag_func_SS.sdc
	@mkdir -p $(VIEWS_CHECK_DIR)/case
	python3 tests/cases/views_late_input.py --sdc $< --port '$(VIEWS_CASE_PORT)' --output $(VIEWS_CHECK_DIR)/case/defrag_func_SS.sdc
	@$(call views_sdc_run,func,SS,flow/constraints/defrag_func.sdc,$(VIEWS_CHECK_DIR)/case/original.tsv,$(VIEWS_CHECK_DIR)/case/original.log) \
	  || { tail -5 $(VIEWS_CHECK_DIR)/case/original.log; exit 1; }
	@if $(call views_sdc_run,func,SS,$(VIEWS_CHECK_DIR)/case/defrag_func_SS.sdc,$(VIEWS_CHECK_DIR)/case/plain.tsv,$(VIEWS_CHECK_DIR)/case/plain.log,$(VIEWS_CHECK_DIR)/case/original.tsv); then \
	    echo "views-check passed an input delay moved by 5 ps"; exit 1; fi
	@grep -E '^func +SS +(dm_inputs|ports)|^FAIL|^VIEWS SDC' $(VIEWS_CHECK_DIR)/case/plain.log
	@grep -qF 'FAIL port $(VIEWS_CASE_PORT) setup' $(VIEWS_CHECK_DIR)/case/plain.log \
	  || { echo "views-check failed, but not on $(VIEWS_CASE_PORT)"; exit 1; }
	@echo "views-check refused the moved delay of $(VIEWS_CASE_PORT), as it should"

# TIMING MODEL AGAINST THE FLAT BLOCK
# The block's LEF and model stand in an empty top under the plain constraints of each mode and corner,
# and the slack of its port groups is compared with the flat block under the same constraints.
MODEL_CHECK_DIR = $(PNR_DIR)/model_check
MODEL_CASE_PORT ?= fab_data[0]

# $(1) mode, $(2) corner, $(3) model, $(4) plain constraints, $(5) figures of the flat block, $(6) work folder, $(7) log
define views_model_run
$(PNR_VIEW_ENV) VIEW_MODE=$(1) VIEW_CORNER=$(2) MODEL_LIB=$(3) MODEL_LEF=$(PNR_VIEWS)/defrag.lef \
  MODEL_SDC=$(4) MODEL_FLAT=$(5) MODEL_DIR=$(6) $(PNR_TOOL) flow/checks/views_model.tcl > $(7) 2>&1
endef

.PHONY: model-check model-check-case
model-check: $(PNR_VIEW_MODELS) $(PNR_VIEWS)/defrag.lef $(PNR_VIEW_SDCS)
	@mkdir -p $(MODEL_CHECK_DIR)
	@status=0; for mode in $(PNR_VIEW_MODES); do for corner in $(PNR_VIEW_CORNERS); do \
	  view=$(MODEL_CHECK_DIR)/$${mode}_$$corner; \
	  sdc=$(PNR_VIEWS)/constraints/defrag_$${mode}_$$corner.sdc; \
	  model=$(PNR_VIEWS)/defrag_$${mode}_$$corner.lib; [ $$mode = func ] && model=$(PNR_VIEWS)/defrag_$$corner.lib; \
	  $(call views_sdc_run,$$mode,$$corner,$$sdc,$$view.flat.tsv,$$view.flat.log) || { tail -5 $$view.flat.log; exit 1; }; \
	  $(call views_model_run,$$mode,$$corner,$$model,$$sdc,$$view.flat.tsv,$$view,$$view.model.log) || status=1; \
	  grep -E '^(func|shift) |^MODEL CHECK' $$view.model.log || { tail -5 $$view.model.log; status=1; }; \
	done; done; exit $$status

# A copy of the functional SS model has the late arc of one fab_* output 5 ps slower, and the check must
# name that output.
model-check-case: $(PNR_VIEWS)/defrag_SS.lib $(PNR_VIEWS)/defrag.lef $(PNR_VIEWS)/constraints/defrag_func_SS.sdc
	@mkdir -p $(MODEL_CHECK_DIR)/case
	python3 tests/cases/views_slow_arc.py --lib $< --pin '$(MODEL_CASE_PORT)' --output $(MODEL_CHECK_DIR)/case/defrag_SS.lib
	@$(call views_sdc_run,func,SS,$(PNR_VIEWS)/constraints/defrag_func_SS.sdc,$(MODEL_CHECK_DIR)/case/flat.tsv,$(MODEL_CHECK_DIR)/case/flat.log) \
	  || { tail -5 $(MODEL_CHECK_DIR)/case/flat.log; exit 1; }
	@if $(call views_model_run,func,SS,$(MODEL_CHECK_DIR)/case/defrag_SS.lib,$(PNR_VIEWS)/constraints/defrag_func_SS.sdc,$(MODEL_CHECK_DIR)/case/flat.tsv,$(MODEL_CHECK_DIR)/case,$(MODEL_CHECK_DIR)/case/model.log); then \
	    echo "model-check passed an arc made 5 ps slower"; exit 1; fi
	@grep -E '^func +SS|^MODEL CHECK' $(MODEL_CHECK_DIR)/case/model.log
	@grep -qE '^func +SS +fab_outputs setup .* $(subst [,\[,$(subst ],\],$(MODEL_CASE_PORT))) +FAIL$$' $(MODEL_CHECK_DIR)/case/model.log \
	  || { echo "model-check failed, but not on $(MODEL_CASE_PORT)"; exit 1; }
	@echo "model-check refused the slower arc of $(MODEL_CASE_PORT), as it should"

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

# HOLD CELLS BY PASS AND CLASS
# Each pass's database is read on its own, and a cell counts for the first pass that holds it. The
# demapper inputs' hold paths are read on the final database with the last sign-off's parasitics.
HOLD_PASSES = repair=14_repair global_route=15_global_route hold_FF=18_hold_FF hold_SS=19_hold_SS final=final/defrag
HOLD_CELLS_DIR = $(PNR_DIR)/hold_cells
HOLD_PORTS ?= dm_data[143] dm_data[15] dm_data[271] dm_data[400] dm_valid[0] dm_slot[0]
SIGNOFF_SPEF_DIR ?= $(BUILD)/signoff/defrag/parasitics

.PHONY: hold-cells hold-ports
hold-cells:
	@test -s $(PNR_FINAL)/defrag.odb || { echo "no final database in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(HOLD_CELLS_DIR)
	@for pass in $(HOLD_PASSES); do stage=$${pass#*=}; \
	  $(PNR_ENV) HOLD_DB=$(PNR_DIR)/$$stage.odb HOLD_OUT=$(HOLD_CELLS_DIR)/$$(basename $$stage).tsv $(PNR_TOOL) flow/hold_cells.tcl \
	    > $(HOLD_CELLS_DIR)/$$(basename $$stage).log 2>&1 || { tail -5 $(HOLD_CELLS_DIR)/$$(basename $$stage).log; exit 1; }; done
	python3 flow/hold_cells.py $(foreach pass,$(HOLD_PASSES),--pass $(firstword $(subst =, ,$(pass)))=$(HOLD_CELLS_DIR)/$(notdir $(lastword $(subst =, ,$(pass)))).tsv) \
	  | tee $(HOLD_CELLS_DIR)/hold_cells.txt

hold-ports:
	@test -s $(PNR_FINAL)/defrag.odb || { echo "no final database in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(HOLD_CELLS_DIR)
	@for corner in $(PNR_VIEW_CORNERS); do \
	  $(PNR_ENV) HOLD_DB=$(PNR_FINAL)/defrag.odb HOLD_CORNER=$$corner HOLD_SPEF=$(SIGNOFF_SPEF_DIR)/$$corner.spef \
	    HOLD_PORTS='$(HOLD_PORTS)' HOLD_OUT=$(HOLD_CELLS_DIR)/ports_$$corner.tsv $(PNR_TOOL) flow/hold_cells.tcl \
	    > $(HOLD_CELLS_DIR)/ports_$$corner.log 2>&1 || { tail -5 $(HOLD_CELLS_DIR)/ports_$$corner.log; exit 1; }; \
	  grep '^|' $(HOLD_CELLS_DIR)/ports_$$corner.log; done

# CLOCK ARRIVALS BY TAP, GATE AND GROUP
# The latest clock pins with the stages on their way, on the final database with the last sign-off's
# parasitics, one corner a session.
CLOCK_REPORT_DIR = $(PNR_DIR)/clock_report

.PHONY: clock-report
clock-report:
	@test -s $(PNR_FINAL)/defrag.odb || { echo "no final database in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(CLOCK_REPORT_DIR)
	@for corner in $(PNR_VIEW_CORNERS); do \
	  $(PNR_ENV) REPORT_LAYOUT=$(PNR_FINAL)/defrag.odb REPORT_SPEF=$(SIGNOFF_SPEF_DIR)/$$corner.spef REPORT_CORNER=$$corner \
	    REPORT_OUTPUT=$(CLOCK_REPORT_DIR)/clock_$$corner.rpt $(PNR_TOOL) flow/clock_report.tcl \
	    > $(CLOCK_REPORT_DIR)/clock_$$corner.log 2>&1 || { tail -5 $(CLOCK_REPORT_DIR)/clock_$$corner.log; exit 1; }; \
	  tail -1 $(CLOCK_REPORT_DIR)/clock_$$corner.log; done

# PARASITICS AGAINST SIGN-OFF
# The placed and global-route estimates, the flow's extraction and sign-off's SPEF by net class, with the
# clock figures that each gives, on the final database.
CORRELATION_DIR = $(PNR_DIR)/correlation

.PHONY: correlation
correlation:
	@test -s $(PNR_FINAL)/defrag.odb || { echo "no final database in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(CORRELATION_DIR)
	cp $(PNR_FINAL)/defrag.odb $(CORRELATION_DIR)/defrag.odb
	$(PNR_ENV) PNR_DIR=$(CORRELATION_DIR) CORRELATION_LAYOUT=$(CORRELATION_DIR)/defrag.odb \
	  CORRELATION_SPEF=$(SIGNOFF_SPEF_DIR)/SS.spef CORRELATION_OUTPUT=$(CORRELATION_DIR)/correlation.txt \
	  $(PNR_TOOL) flow/correlation.tcl > $(CORRELATION_DIR)/correlation.log 2>&1 \
	  || { tail -5 $(CORRELATION_DIR)/correlation.log; exit 1; }
	cat $(CORRELATION_DIR)/correlation.txt
