# ECO 3: METAL-ONLY STAGES ON THE ROUTED DATABASE OF RELEASE 2.2
# ECO 2's stages run again in ECO 3's own folder, with release 2.2's settings, schedule and core period.
# Release 2.2's database is only read, and is built first by its own rules.

ECO3_PNR := $(ECO3_DIR)/pnr
ECO3_FINAL := $(ECO3_PNR)/final
ECO3_BASE := $(RS_DIR)/pnr/final
ECO3_START := $(ECO3_BASE)/defrag.odb
ECO3_SPARES := $(RS_DIR)/pnr/reports/spares.tsv
ECO3_REWIRE := $(ECO3_PNR)/rewire.json
ECO3_PATCH_TCL := $(ECO3_PNR)/rewire.tcl
ECO3_GROUPS := $(ECO3_PNR)/rewire_groups.tsv
ECO3_SETTINGS = $(GRADE_SETTINGS) $(LP_SETTINGS) $(RS_SETTINGS)
ECO3_ENV = FLOW_HOME=$(FLOW_HOME) PNR_DIR=$(ECO3_PNR) SDC=$(PNR_SDC) SHIFT_SDC=$(PNR_SHIFT_SDC) \
  GRADE_SETTINGS="$(ECO3_SETTINGS)" CLOCK_SCHEDULE=$(RS_SCHEDULE) CORE_PERIOD=$(GRADE_PERIOD) \
  ECO2_START=$(ECO3_START) ECO2_PATCH=$(ECO3_PATCH_TCL) ECO2_GROUPS=$(ECO3_GROUPS)
ECO3_COMMON = flow/setup.tcl flow/settings.tcl $(RS_SCHEDULE) $(ECO3_SETTINGS) $(PNR_TIMED)

.PHONY: eco3 eco3-stages eco3-force eco3-slack eco3-candidates

# $(1) stage, $(2) script, $(3) inputs besides the script, $(4) what the stage writes, $(5) settings
define eco3_stage
$(ECO3_PNR)/stamps/$(1).md5: $(3) eco3-force
	@mkdir -p $$(@D)
	@{ md5sum $(2) $(ECO3_COMMON) $(3); echo "$(5)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(4): $(ECO3_PNR)/stamps/$(1).md5
	@mkdir -p $(ECO3_PNR)/logs
	@rm -f $(4)
	set -o pipefail; $$(ECO3_ENV) $(5) $(PNR_TOOL) $(2) 2>&1 | tee $(ECO3_PNR)/logs/$(1).log
endef

# REWIRING
# The change is traced from the netlists with the owner, multiframe and command registers held for each
# context, so that the rare conditions under which it shows are seen, and the clear that ARM gives the
# context's MISMATCHES joins the state decode for the count register. Only the reset may take a hold.
# Release 2.2's slack through the candidates decides nothing that the candidates do not already fix, and
# the spare cells are then chosen for all contexts at once by the smallest latest estimate.
ECO3_CANDIDATES := $(ECO3_PNR)/rewire_candidates.tsv
ECO3_METAL = python3 flow/eco3/metal.py --base $(ECO3_BASE)/defrag.v --patched $(ECO3_SYNTH_NETLIST) \
  --def $(ECO3_BASE)/defrag.def --spares $(ECO3_SPARES) $(addprefix --lib ,$(EQ_LIBS)) \
  --hold scan_en=0 --hold test_mode=0 --ignore-register 'spare_.*' --group 'u_move_ctrl\.g_context\[(\d+)\]' \
  --state 'u_move_ctrl.g_context[{}].state_q' --extra-hold 'u_move_ctrl\.g_context\[{}\]\.mismatches_q\[\d+\]' \
  --bias 'u_egress\.g_output\[\d\]\.result_owner_q\[\d\]={0}' --bias 'u_egress\.g_output\[\d\]\.result_mfn_q\[\d\]=0' \
  --bias 'u_move_ctrl\.g_context\[\d+\]\.switch_mfn_q\[\d\]=0' --bias 'u_egress\.g_output\[\d\]\.result_check_q=1' \
  --bias 'u_egress\.g_output\[\d\]\.result_armed_q=1' --bias 'u_core_port\.command_valid=1' \
  --bias 'u_core_port\.command_write=1' --bias 'u_core_port\.command_address\[[2389]\]=0' \
  --bias 'u_core_port\.command_address\[1[01]\]=1' --bias 'u_core_port\.command_address\[[4-7]\]={4}' \
  --keep-root 'u_core_reset_sync\.reset_second'

# The netlists and the DEF are judged by content, since a rebuild of the same release writes them again.
ECO3_INPUTS_STAMP := $(ECO3_PNR)/stamps/inputs.md5
$(ECO3_INPUTS_STAMP): $(ECO3_BASE)/defrag.v $(ECO3_BASE)/defrag.def $(ECO3_SYNTH_NETLIST)
	@mkdir -p $(@D)
	@md5sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO3_CANDIDATES): $(ECO3_INPUTS_STAMP) flow/eco3/metal.py flow/eco2/metal.py flow/eco/cones.py
	@mkdir -p $(@D)
	set -o pipefail; $(ECO3_METAL) --groups-output $@ | tee $(ECO3_PNR)/candidates.txt

$(ECO3_PATCH_TCL): $(ECO3_CANDIDATES) $(ECO3_PNR)/reports/eco2_before_SS.tsv
	set -o pipefail; $(ECO3_METAL) --slack $(ECO3_PNR)/reports/eco2_before_SS.tsv --output $(ECO3_REWIRE) \
	  --tcl-output $@ --groups-output $(ECO3_GROUPS) | tee $(ECO3_PNR)/rewire.txt

$(ECO3_REWIRE) $(ECO3_GROUPS): $(ECO3_PATCH_TCL)
	@test -s $@

# Each spare group's cells and its distance to every context's changed registers, before any mapping
$(ECO3_PNR)/reports/eco3_inventory.tsv: $(ECO3_BASE)/defrag.def flow/eco3/inventory.py
	@mkdir -p $(@D)
	python3 flow/eco3/inventory.py --def $< --registers 'u_move_ctrl\.g_context\[(\d+)\]\.(switch_seen_q|mismatch_count_q)' \
	  --output $@

eco3-candidates: $(ECO3_CANDIDATES) $(ECO3_PNR)/reports/eco3_inventory.tsv

ifndef ECO_SYNTHESIS
$(ECO3_SYNTH_NETLIST): $(ECO3_DESIGN) tools/synth.tcl $(wildcard flow/constraints/*.sdc)
	$(MAKE) --no-print-directory eco3-synth
endif

# SLACK OF RELEASE 2.2 ON THE CHANGED PATHS
$(eval $(call eco3_stage,40_eco3_before_SS,flow/eco2/slack.tcl,$(ECO3_CANDIDATES) $(ECO3_START),$(ECO3_PNR)/reports/eco2_before_SS.tsv,\
  ECO2_CORNER=SS ECO2_DB=$(ECO3_START) ECO2_GROUPS=$(ECO3_CANDIDATES) ECO2_REPORT=eco2_before))
$(eval $(call eco3_stage,40_eco3_before_FF,flow/eco2/slack.tcl,$(ECO3_CANDIDATES) $(ECO3_START),$(ECO3_PNR)/reports/eco2_before_FF.tsv,\
  ECO2_CORNER=FF ECO2_DB=$(ECO3_START) ECO2_GROUPS=$(ECO3_CANDIDATES) ECO2_REPORT=eco2_before))

# STAGES
# ECO 2's scripts name their databases and reports after ECO 2, here inside ECO 3's folder.
$(eval $(call eco3_stage,41_eco3_rewire,flow/eco2/rewire.tcl,$(ECO3_PATCH_TCL) $(ECO3_START),$(ECO3_PNR)/31_eco2_rewire.odb))
$(eval $(call eco3_stage,42_eco3_route,flow/eco2/route.tcl,$(ECO3_PNR)/31_eco2_rewire.odb,$(ECO3_PNR)/32_eco2_route.odb,\
  ECO2_INPUT=31_eco2_rewire ECO2_OUTPUT=32_eco2_route))
$(eval $(call eco3_stage,43_eco3_repair_SS,flow/eco2/repair.tcl,$(ECO3_PNR)/32_eco2_route.odb $(ECO3_GROUPS),$(ECO3_PNR)/33_eco2_repair_SS.odb,\
  ECO2_CORNER=SS ECO2_INPUT=32_eco2_route ECO2_OUTPUT=33_eco2_repair_SS))
$(eval $(call eco3_stage,43_eco3_repair_FF,flow/eco2/repair.tcl,$(ECO3_PNR)/33_eco2_repair_SS.odb $(ECO3_GROUPS),$(ECO3_PNR)/33_eco2_repair_FF.odb,\
  ECO2_CORNER=FF ECO2_INPUT=33_eco2_repair_SS ECO2_OUTPUT=33_eco2_repair_FF))
$(eval $(call eco3_stage,44_eco3_finish,flow/eco2/finish.tcl,$(ECO3_PNR)/33_eco2_repair_FF.odb,$(ECO3_FINAL)/defrag.odb,\
  ECO2_INPUT=33_eco2_repair_FF))

$(ECO3_FINAL)/defrag.def $(ECO3_FINAL)/defrag.v $(ECO3_FINAL)/defrag.spef: $(ECO3_FINAL)/defrag.odb
	@test -s $@

# SLACK OF RELEASE 2.3 ON THE SAME PATHS
$(eval $(call eco3_stage,45_eco3_after_SS,flow/eco2/slack.tcl,$(ECO3_GROUPS) $(ECO3_FINAL)/defrag.odb,$(ECO3_PNR)/reports/eco2_after_SS.tsv,\
  ECO2_CORNER=SS ECO2_DB=$(ECO3_FINAL)/defrag.odb ECO2_REPORT=eco2_after))
$(eval $(call eco3_stage,45_eco3_after_FF,flow/eco2/slack.tcl,$(ECO3_GROUPS) $(ECO3_FINAL)/defrag.odb,$(ECO3_PNR)/reports/eco2_after_FF.tsv,\
  ECO2_CORNER=FF ECO2_DB=$(ECO3_FINAL)/defrag.odb ECO2_REPORT=eco2_after))

eco3-slack: $(addprefix $(ECO3_PNR)/reports/eco2_,before_SS.tsv before_FF.tsv after_SS.tsv after_FF.tsv)

# WIRE OF THE CHANGE
$(ECO3_PNR)/reports/eco3_wires.tsv: $(ECO3_BASE)/defrag.def $(ECO3_FINAL)/defrag.def flow/eco2/wires.py
	python3 flow/eco2/wires.py --before $(ECO3_BASE)/defrag.def --after $(ECO3_FINAL)/defrag.def \
	  --nets $(ECO3_PNR)/reports/eco2_nets_rewired.txt --output $@ --layers-output $(ECO3_PNR)/reports/eco3_layers.tsv

$(ECO3_FINAL)/defrag.gds: $(ECO3_FINAL)/defrag.def flow/gds.py
	@rm -f $@
	set -o pipefail; $(PNR_PYTHON) flow/gds.py --tech $(PNR_PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(PNR_LEFS)) \
	    $(addprefix --cells ,$(PNR_CELL_GDS)) --allow-empty 'fake.*' --top defrag --def $< --output $@ 2>&1 | tee $(ECO3_PNR)/logs/gds.log
	@test -s $@

$(ECO3_PNR)/defrag_routed.png: $(ECO3_FINAL)/defrag.def flow/routed_picture.tcl flow/settings.tcl
	set -o pipefail; FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(abspath $<) PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -no_splash -exit flow/routed_picture.tcl 2>&1 | tee $(ECO3_PNR)/logs/routed_picture.log
	@test -s $@

eco3-stages: $(ECO3_FINAL)/defrag.def $(ECO3_FINAL)/defrag.v $(ECO3_FINAL)/defrag.gds $(ECO3_PNR)/defrag_routed.png \
  eco3-slack $(ECO3_PNR)/reports/eco3_wires.tsv

# Release 2.2's layout is built by its own rules first, since its stage rules take that release's settings.
eco3: $(ECO3_DESIGN)
	$(MAKE) --no-print-directory respin THREADS=$(THREADS)
	$(MAKE) --no-print-directory eco3-stages THREADS=$(THREADS)

eco3-force:

# CAPTURE CLOCK OF RELEASE 2.2'S WORST PATH
# Sign-off's worst setup path of release 2.2 ends at output 3's mismatch flag, whose clock arrives about
# 47 ps before its launch register's. The report gives both clock paths, the leaf that drives the capture
# register with every sink's arrival, and the tree cells above it, on sign-off's slow parasitics.
ECO3_CAPTURE_TO ?= u_egress.g_output[3].g_half[0].mismatch_q$$_DFFE_PP_
.PHONY: eco3-capture-clock
eco3-capture-clock:
	@mkdir -p $(ECO3_PNR)/reports $(ECO3_PNR)/logs
	@test -s $(BUILD)/signoff/defrag_1200_lp_respin/parasitics/SS.spef || { echo "run release 2.2's sign-off first"; exit 1; }
	FLOW_HOME=$(FLOW_HOME) PNR_DIR=$(ECO3_PNR) SDC=$(PNR_SDC) SHIFT_SDC=$(PNR_SHIFT_SDC) GRADE_SETTINGS="$(ECO3_SETTINGS)" \
	  CLOCK_SCHEDULE=$(RS_SCHEDULE) CORE_PERIOD=$(GRADE_PERIOD) PATH_CORNER=SS PATH_DB=$(ECO3_START) \
	  PATH_SPEF=$(BUILD)/signoff/defrag_1200_lp_respin/parasitics/SS.spef PATH_TO='$(ECO3_CAPTURE_TO)' \
	  PATH_REPORT=$(ECO3_PNR)/reports/capture_clock_2.2.rpt $(PNR_TOOL) flow/eco3/capture_clock.tcl \
	  > $(ECO3_PNR)/logs/capture_clock.log 2>&1 || { tail -20 $(ECO3_PNR)/logs/capture_clock.log; exit 1; }
	@grep -h 'slack\|capture clock pin\|leaf net' $(ECO3_PNR)/reports/capture_clock_2.2.rpt
