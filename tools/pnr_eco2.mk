# ECO 2: METAL-ONLY STAGES ON THE ROUTED DATABASE OF RELEASE 1.1
# The rewiring is found between release 1.1's routed netlist and the synthesized patched copy, and each
# stage then edits the database of the stage before it. Release 1.1's database is only read.

ECO2_PNR := $(ECO2_DIR)/pnr
ECO2_FINAL := $(ECO2_PNR)/final
ECO2_START := $(ECO_FINAL)/defrag.odb
ECO2_REWIRE := $(ECO2_PNR)/rewire.json
ECO2_PATCH_TCL := $(ECO2_PNR)/rewire.tcl
ECO2_GROUPS := $(ECO2_PNR)/rewire_groups.tsv
ECO2_ENV = FLOW_HOME=$(FLOW_HOME) PNR_DIR=$(ECO2_PNR) SDC=$(PNR_SDC) SHIFT_SDC=$(PNR_SHIFT_SDC) \
  ECO2_START=$(ECO2_START) ECO2_PATCH=$(ECO2_PATCH_TCL) ECO2_GROUPS=$(ECO2_GROUPS)
ECO2_COMMON = $(PNR_COMMON) $(PNR_TIMED)

.PHONY: eco2 eco2-force eco2-slack

# $(1) stage, $(2) script, $(3) inputs besides the script, $(4) what the stage writes, $(5) settings
define eco2_stage
$(ECO2_PNR)/stamps/$(1).md5: $(3) eco2-force
	@mkdir -p $$(@D)
	@{ md5sum $(2) $(ECO2_COMMON) $(3); echo "$(5)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(4): $(ECO2_PNR)/stamps/$(1).md5
	@mkdir -p $(ECO2_PNR)/logs
	@rm -f $(4)
	set -o pipefail; $$(ECO2_ENV) $(5) $(PNR_TOOL) $(2) 2>&1 | tee $(ECO2_PNR)/logs/$(1).log
endef

# REWIRING
# The change is traced from the netlists first. Release 1.1's slack through each signal that could take
# the hold then chooses the signal, and only after that are the spare cells chosen.
ECO2_CANDIDATES := $(ECO2_PNR)/rewire_candidates.tsv
ECO2_METAL = python3 flow/eco2/metal.py --base $(ECO_FINAL)/defrag.v --patched $(ECO2_SYNTH_NETLIST) \
  --def $(ECO_FINAL)/defrag.def --spares $(ECO_PNR)/reports/eco_spares.tsv $(addprefix --lib ,$(ECO_CONE_LIBS)) \
  --hold scan_en=0 --hold test_mode=0 --ignore-register 'spare_.*' --group 'u_move_ctrl\.g_context\[(\d+)\]' \
  --state 'u_move_ctrl.g_context[{}].state_q'

$(ECO2_CANDIDATES): $(ECO_FINAL)/defrag.v $(ECO_FINAL)/defrag.def $(ECO2_SYNTH_NETLIST) flow/eco2/metal.py flow/eco/cones.py
	@mkdir -p $(@D)
	set -o pipefail; $(ECO2_METAL) --groups-output $@ | tee $(ECO2_PNR)/candidates.txt

$(ECO2_PATCH_TCL): $(ECO2_CANDIDATES) $(ECO2_PNR)/reports/eco2_before_SS.tsv
	set -o pipefail; $(ECO2_METAL) --slack $(ECO2_PNR)/reports/eco2_before_SS.tsv --output $(ECO2_REWIRE) \
	  --tcl-output $@ --groups-output $(ECO2_GROUPS) | tee $(ECO2_PNR)/rewire.txt

$(ECO2_REWIRE) $(ECO2_GROUPS): $(ECO2_PATCH_TCL)
	@test -s $@

ifndef ECO_SYNTHESIS
$(ECO2_SYNTH_NETLIST): $(ECO2_DESIGN) tools/synth.tcl flow/eco/synthesis.sdc
	$(MAKE) --no-print-directory eco2-synth
endif

# SLACK OF RELEASE 1.1 ON THE CHANGED PATHS
$(eval $(call eco2_stage,30_eco2_before_SS,flow/eco2/slack.tcl,$(ECO2_CANDIDATES) $(ECO2_START),$(ECO2_PNR)/reports/eco2_before_SS.tsv,\
  ECO2_CORNER=SS ECO2_DB=$(ECO2_START) ECO2_GROUPS=$(ECO2_CANDIDATES) ECO2_REPORT=eco2_before))
$(eval $(call eco2_stage,30_eco2_before_FF,flow/eco2/slack.tcl,$(ECO2_CANDIDATES) $(ECO2_START),$(ECO2_PNR)/reports/eco2_before_FF.tsv,\
  ECO2_CORNER=FF ECO2_DB=$(ECO2_START) ECO2_GROUPS=$(ECO2_CANDIDATES) ECO2_REPORT=eco2_before))

# STAGES
$(eval $(call eco2_stage,31_eco2_rewire,flow/eco2/rewire.tcl,$(ECO2_PATCH_TCL) $(ECO2_START),$(ECO2_PNR)/31_eco2_rewire.odb))
$(eval $(call eco2_stage,32_eco2_route,flow/eco2/route.tcl,$(ECO2_PNR)/31_eco2_rewire.odb,$(ECO2_PNR)/32_eco2_route.odb,\
  ECO2_INPUT=31_eco2_rewire ECO2_OUTPUT=32_eco2_route))
$(eval $(call eco2_stage,33_eco2_repair_SS,flow/eco2/repair.tcl,$(ECO2_PNR)/32_eco2_route.odb $(ECO2_GROUPS),$(ECO2_PNR)/33_eco2_repair_SS.odb,\
  ECO2_CORNER=SS ECO2_INPUT=32_eco2_route ECO2_OUTPUT=33_eco2_repair_SS))
$(eval $(call eco2_stage,33_eco2_repair_FF,flow/eco2/repair.tcl,$(ECO2_PNR)/33_eco2_repair_SS.odb $(ECO2_GROUPS),$(ECO2_PNR)/33_eco2_repair_FF.odb,\
  ECO2_CORNER=FF ECO2_INPUT=33_eco2_repair_SS ECO2_OUTPUT=33_eco2_repair_FF))
$(eval $(call eco2_stage,34_eco2_finish,flow/eco2/finish.tcl,$(ECO2_PNR)/33_eco2_repair_FF.odb,$(ECO2_FINAL)/defrag.odb,\
  ECO2_INPUT=33_eco2_repair_FF))

$(ECO2_FINAL)/defrag.def $(ECO2_FINAL)/defrag.v $(ECO2_FINAL)/defrag.spef: $(ECO2_FINAL)/defrag.odb
	@test -s $@

# SLACK OF RELEASE 1.2 ON THE SAME PATHS
$(eval $(call eco2_stage,35_eco2_after_SS,flow/eco2/slack.tcl,$(ECO2_GROUPS) $(ECO2_FINAL)/defrag.odb,$(ECO2_PNR)/reports/eco2_after_SS.tsv,\
  ECO2_CORNER=SS ECO2_DB=$(ECO2_FINAL)/defrag.odb ECO2_REPORT=eco2_after))
$(eval $(call eco2_stage,35_eco2_after_FF,flow/eco2/slack.tcl,$(ECO2_GROUPS) $(ECO2_FINAL)/defrag.odb,$(ECO2_PNR)/reports/eco2_after_FF.tsv,\
  ECO2_CORNER=FF ECO2_DB=$(ECO2_FINAL)/defrag.odb ECO2_REPORT=eco2_after))

eco2-slack: $(addprefix $(ECO2_PNR)/reports/eco2_,before_SS.tsv before_FF.tsv after_SS.tsv after_FF.tsv)

# WIRE OF THE CHANGE
$(ECO2_PNR)/reports/eco2_wires.tsv: $(ECO_FINAL)/defrag.def $(ECO2_FINAL)/defrag.def flow/eco2/wires.py
	python3 flow/eco2/wires.py --before $(ECO_FINAL)/defrag.def --after $(ECO2_FINAL)/defrag.def \
	  --nets $(ECO2_PNR)/reports/eco2_nets_rewired.txt --output $@ --layers-output $(ECO2_PNR)/reports/eco2_layers.tsv

$(ECO2_FINAL)/defrag.gds: $(ECO2_FINAL)/defrag.def flow/gds.py
	@rm -f $@
	set -o pipefail; $(PNR_PYTHON) flow/gds.py --tech $(PNR_PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(PNR_LEFS)) \
	    $(addprefix --cells ,$(PNR_CELL_GDS)) --allow-empty 'fake.*' --top defrag --def $< --output $@ 2>&1 | tee $(ECO2_PNR)/logs/gds.log
	@test -s $@

$(ECO2_PNR)/defrag_routed.png: $(ECO2_FINAL)/defrag.def flow/routed_picture.tcl flow/settings.tcl
	set -o pipefail; FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(abspath $<) PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -no_splash -exit flow/routed_picture.tcl 2>&1 | tee $(ECO2_PNR)/logs/routed_picture.log
	@test -s $@

eco2: $(ECO2_FINAL)/defrag.def $(ECO2_FINAL)/defrag.v $(ECO2_FINAL)/defrag.gds $(ECO2_PNR)/defrag_routed.png eco2-slack \
  $(ECO2_PNR)/reports/eco2_wires.tsv

eco2-force:

# PATH THAT LIMITS SETUP
# Release 1.1's worst setup path at SS, the alignment window check into a context's state, is reported
# on the routed database of each release.
ECO2_LIMIT_FROM ?= u_move_ctrl.engine_delta_q[6]$$_DFFE_PP_
ECO2_LIMIT_TO ?= u_move_ctrl.g_context[0].state_q[2]$$_SDFFE_PP0P_
.PHONY: eco2-limit-path
eco2-limit-path: $(PNR_FINAL)/defrag.odb $(ECO_FINAL)/defrag.odb $(ECO2_FINAL)/defrag.odb
	@mkdir -p $(ECO2_PNR)/reports
	for release in 1.0:$(PNR_FINAL) 1.1:$(ECO_FINAL) 1.2:$(ECO2_FINAL); do \
	  FLOW_HOME=$(FLOW_HOME) PNR_DIR=$(ECO2_PNR) SDC=$(PNR_SDC) SHIFT_SDC=$(PNR_SHIFT_SDC) PATH_CORNER=SS \
	  PATH_DB=$${release#*:}/defrag.odb PATH_SPEF=$${release#*:}/defrag.spef PATH_FROM='$(ECO2_LIMIT_FROM)' \
	  PATH_TO='$(ECO2_LIMIT_TO)' PATH_REPORT=$(ECO2_PNR)/reports/limit_path_$${release%%:*}.rpt \
	  $(PNR_TOOL) flow/eco2/path.tcl > $(ECO2_PNR)/logs/limit_path_$${release%%:*}.log 2>&1 || exit 1; \
	  grep -H 'slack' $(ECO2_PNR)/reports/limit_path_$${release%%:*}.rpt; \
	done

# CASE OF THE CHECK STAGE
# With a slew limit far below the block's own, the check stage must stop on the pins over it.
ECO2_CASE_DIR := $(ECO2_PNR)/case
.PHONY: eco2-repair-case
eco2-repair-case: $(ECO2_PNR)/32_eco2_route.odb $(ECO2_GROUPS)
	rm -rf $(ECO2_CASE_DIR)
	mkdir -p $(ECO2_CASE_DIR)/constraints
	cp flow/constraints/*.sdc $(ECO2_CASE_DIR)/constraints/
	echo 'set_max_transition 20 [current_design]' >> $(ECO2_CASE_DIR)/constraints/defrag_func.sdc
	@if $(ECO2_ENV) SDC=$(ECO2_CASE_DIR)/constraints/defrag_func.sdc ECO2_CORNER=SS ECO2_INPUT=32_eco2_route \
	    ECO2_OUTPUT=33_eco2_case $(PNR_TOOL) flow/eco2/repair.tcl > $(ECO2_CASE_DIR)/repair.log 2>&1; then \
	  echo "the check stage passed a layout with pins over a 20 ps slew limit"; exit 1; fi
	@grep -q 'limit -' $(ECO2_PNR)/reports/33_eco2_case.txt || { echo "the check stage stopped without naming a pin"; tail $(ECO2_CASE_DIR)/repair.log; exit 1; }
	@echo "the check stage refused $$(grep -c 'limit -' $(ECO2_PNR)/reports/33_eco2_case.txt) pins over a 20 ps slew limit, as it should"
