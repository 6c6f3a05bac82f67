# ECO 1: STAGES ON THE ROUTED DATABASE OF RELEASE 1.0
# The patch is found between release 1.0's routed netlist and the synthesized patched copy, and each stage
# then edits the database of the stage before it. Release 1.0's database is only read.

ECO_PNR := $(ECO_DIR)/pnr
ECO_FINAL := $(ECO_PNR)/final
ECO_START := $(PNR_FINAL)/defrag.odb
ECO_CHAINS := $(PNR_DIR)/scan_chains.tsv
ECO_PATCH_TCL := $(ECO_PNR)/patch.tcl
ECO_CONE_LIBS = $(SYNTH_CELL_LIBS) $(foreach macro,$(SYNTH_MACROS),$(ASAP7)/lib/NLDM/$(macro).lib)
ECO_ENV = FLOW_HOME=$(FLOW_HOME) PNR_DIR=$(ECO_PNR) NETLIST=$(ECO_SYNTH_NETLIST) SDC=$(PNR_SDC) SHIFT_SDC=$(PNR_SHIFT_SDC) \
  ECO_START=$(ECO_START) ECO_PATCH=$(ECO_PATCH_TCL) ECO_CHAINS=$(ECO_CHAINS)
ECO_COMMON = $(PNR_COMMON) $(PNR_TIMED)
ECO_NET_LISTS = $(addprefix $(ECO_PNR)/reports/eco_nets_,cones.txt scan.txt spares.txt)

.PHONY: eco eco-force

# Each stage runs again only when the content of its inputs changes, as in the layout of release 1.0.
# $(1) stage, $(2) script, $(3) inputs besides the script, $(4) what the stage writes, $(5) settings
define eco_stage
$(ECO_PNR)/stamps/$(1).md5: $(3) eco-force
	@mkdir -p $$(@D)
	@{ md5sum $(2) $(ECO_COMMON) $(3); echo "$(5)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(4): $(ECO_PNR)/stamps/$(1).md5
	@mkdir -p $(ECO_PNR)/logs
	@rm -f $(4)
	set -o pipefail; $$(ECO_ENV) $(5) $(PNR_TOOL) $(2) 2>&1 | tee $(ECO_PNR)/logs/$(1).log
endef

# PATCH
$(ECO_PATCH_TCL): $(PNR_FINAL)/defrag.v $(ECO_SYNTH_NETLIST) flow/eco/cones.py
	@mkdir -p $(@D)
	python3 flow/eco/cones.py --base $(PNR_FINAL)/defrag.v --patched $(ECO_SYNTH_NETLIST) $(addprefix --lib ,$(ECO_CONE_LIBS)) \
	  --hold scan_en=0 --hold test_mode=0 --ignore-port 'scan_out*' --output $(ECO_PNR)/patch.json --tcl-output $@ \
	  | tee $(ECO_PNR)/patch.txt

# The synthesis run below names the same netlist as its own target.
ifndef ECO_SYNTHESIS
$(ECO_SYNTH_NETLIST): $(ECO_DESIGN) tools/synth.tcl flow/eco/synthesis.sdc
	$(MAKE) --no-print-directory eco-synth
endif

$(eval $(call eco_stage,21_eco_cones,flow/eco/cones.tcl,$(ECO_PATCH_TCL) $(ECO_START),$(ECO_PNR)/21_eco_cones.odb))
$(eval $(call eco_stage,22_eco_place,flow/eco/place.tcl,$(ECO_PNR)/21_eco_cones.odb,$(ECO_PNR)/22_eco_place.odb))
$(eval $(call eco_stage,23_eco_scan,flow/eco/scan.tcl,$(ECO_PNR)/22_eco_place.odb $(ECO_CHAINS),$(ECO_PNR)/23_eco_scan.odb))
$(eval $(call eco_stage,24_eco_spares,flow/eco/spares.tcl,$(ECO_PNR)/23_eco_scan.odb,$(ECO_PNR)/24_eco_spares.odb))
$(eval $(call eco_stage,25_eco_route,flow/eco/route.tcl,$(ECO_PNR)/24_eco_spares.odb,$(ECO_PNR)/25_eco_route.odb,\
  ECO_INPUT=24_eco_spares ECO_OUTPUT=25_eco_route ECO_NETS="$(ECO_NET_LISTS)"))
$(eval $(call eco_stage,26_eco_repair_SS,flow/eco/repair.tcl,$(ECO_PNR)/25_eco_route.odb,$(ECO_PNR)/26_eco_repair_SS.odb,\
  ECO_CORNER=SS ECO_INPUT=25_eco_route ECO_OUTPUT=26_eco_repair_SS))
$(eval $(call eco_stage,27_eco_hold_FF,flow/eco/repair.tcl,$(ECO_PNR)/26_eco_repair_SS.odb,$(ECO_PNR)/27_eco_hold_FF.odb,\
  ECO_CORNER=FF ECO_INPUT=26_eco_repair_SS ECO_OUTPUT=27_eco_hold_FF))
$(eval $(call eco_stage,28_eco_finish,flow/eco/finish.tcl,$(ECO_PNR)/27_eco_hold_FF.odb,$(ECO_FINAL)/defrag.odb,\
  ECO_INPUT=27_eco_hold_FF))

$(ECO_FINAL)/defrag.def $(ECO_FINAL)/defrag.v $(ECO_FINAL)/defrag.spef: $(ECO_FINAL)/defrag.odb
	@test -s $@

$(ECO_FINAL)/defrag.gds: $(ECO_FINAL)/defrag.def flow/gds.py
	@rm -f $@
	set -o pipefail; $(PNR_PYTHON) flow/gds.py --tech $(PNR_PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(PNR_LEFS)) \
	    $(addprefix --cells ,$(PNR_CELL_GDS)) --allow-empty 'fake.*' --top defrag --def $< --output $@ 2>&1 | tee $(ECO_PNR)/logs/gds.log
	@test -s $@

$(ECO_PNR)/defrag_routed.png: $(ECO_FINAL)/defrag.def flow/routed_picture.tcl flow/settings.tcl
	set -o pipefail; FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(abspath $<) PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -no_splash -exit flow/routed_picture.tcl 2>&1 | tee $(ECO_PNR)/logs/routed_picture.log
	@test -s $@

eco: $(ECO_FINAL)/defrag.def $(ECO_FINAL)/defrag.v $(ECO_FINAL)/defrag.gds $(ECO_PNR)/defrag_routed.png

eco-force:
