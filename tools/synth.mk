# SYNTHESIS
FLOW_HOME ?= /opt/orfs/flow
ASAP7 := $(FLOW_HOME)/platforms/asap7
SYNTH_DIR := $(BUILD)/syn
SYNTH_NETLIST := $(SYNTH_DIR)/defrag.synth.v
SYNTH_SDC := flow/constraints/defrag_func.sdc
SYNTH_RTL ?= rtl

# A file list names one source a line, relative to its folder. Without one, packages go first.
SYNTH_LIST := $(wildcard $(SYNTH_RTL)/files.f)
ifneq ($(SYNTH_LIST),)
SYNTH_SOURCES := $(shell sed -e 's|//.*||' -e 's|\#.*||' $(SYNTH_LIST) | while read f; do [ -z "$$f" ] || { [ -e "$(SYNTH_RTL)/$$f" ] && echo "$(SYNTH_RTL)/$$f" || echo "$$f"; }; done)
else
SYNTH_SOURCES := $(sort $(wildcard $(SYNTH_RTL)/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard $(SYNTH_RTL)/*.sv)))
endif

# Slow corner, three thresholds unless a grade names fewer. Cells come first, since the first library sets
# the units.
SYNTH_FLAVOURS ?= RVT LVT SLVT
SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_FLAVOURS),$(addprefix $(ASAP7)/lib/NLDM/asap7sc7p5t_, \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
SYNTH_MACROS := fakeregfile_128x64 fakeram7_64x28
SYNTH_LIBS = $(SYNTH_CELL_LIBS) $(foreach macro,$(SYNTH_MACROS),$(ASAP7)/lib/NLDM/$(macro).lib)
# The proof reads every flavour, since the layout may bring in any of them.
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(ASAP7)/lib/NLDM/asap7sc7p5t_, \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) $(foreach macro,$(SYNTH_MACROS),$(ASAP7)/lib/NLDM/$(macro).lib)
SYNTH_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(SYNTH_MACROS),$(ASAP7)/lef/$(macro).lef)

.PHONY: synth synth-timing equivalence synth-settings

synth: $(SYNTH_NETLIST)

# Settings that change the netlist without touching a file
SYNTH_GRADE_SETTINGS = $(if $(CORE_PERIOD), PERIOD=$(CORE_PERIOD))$(if $(filter-out RVT LVT SLVT,$(SYNTH_FLAVOURS))$(filter-out $(SYNTH_FLAVOURS),RVT LVT SLVT), FLAVOURS=$(SYNTH_FLAVOURS))
$(SYNTH_DIR)/settings.txt: synth-settings
	@mkdir -p $(@D)
	@echo 'MOVES=$(MOVES) SOURCES=$(SYNTH_SOURCES)$(SYNTH_GRADE_SETTINGS)' | cmp -s - $@ \
	  || echo 'MOVES=$(MOVES) SOURCES=$(SYNTH_SOURCES)$(SYNTH_GRADE_SETTINGS)' > $@

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SOURCES) $(SYNTH_LIST) $(wildcard flow/constraints/*.sdc) $(SYNTH_DIR)/settings.txt
	@test -n "$(SYNTH_SOURCES)" || { echo "no RTL in $(SYNTH_RTL)"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages $@
	@echo "synthesis of $(SYNTH_RTL) into $@, log in $(SYNTH_DIR)/synth.log"
	@CORE_PERIOD=$(CORE_PERIOD) gatesyn tools/synth.tcl out $(SYNTH_DIR) threads $(THREADS) moves $(MOVES) sdc $(SYNTH_SDC) \
	  libs "$(SYNTH_LIBS)" lefs "$(SYNTH_LEFS)" rc $(ASAP7)/setRC.tcl sources "$(SYNTH_SOURCES)" \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/defrag.cells.txt

# TIMING AT SS, IDEAL CLOCKS, NO PLACEMENT
synth-timing: $(SYNTH_NETLIST)
	{ for lib in $(SYNTH_LIBS); do echo "read_liberty $$lib"; done; \
	  echo "read_verilog $(SYNTH_NETLIST)"; \
	  echo "link_design defrag"; \
	  echo "read_sdc $(SYNTH_SDC)"; \
	  echo "check_setup -verbose"; \
	  echo "report_checks -path_delay max -group_path_count 10 -format end"; \
	  echo "report_checks -path_delay max -path_group core_clk -group_path_count 5 -fields {fanout cap slew} -digits 1"; \
	  echo "report_checks -path_delay min -group_path_count 5 -format end"; \
	  echo "report_tns"; \
	  echo "report_worst_slack -max"; \
	  echo "report_worst_slack -min"; } > $(SYNTH_DIR)/timing.tcl
	sta -no_init -exit $(SYNTH_DIR)/timing.tcl 2>&1 | grep -v '^Warning 1212' > $(SYNTH_DIR)/defrag.timing.txt
	@grep -h 'worst slack\|^tns' $(SYNTH_DIR)/defrag.timing.txt

# EQUIVALENCE
# The checker refuses inputs in its working folder and paths through links: it runs in the real folder,
# with its inputs one folder below. scan_out is compared in the scan test, not here.
EQ_DIR := $(BUILD)/eq
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_BUDGET_S ?= 3600

equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top defrag $(addprefix --lib ,$(EQ_LIBS)) -G MOVES=$(MOVES) --remove-port scan_out \
	  --threads $(THREADS) -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(SYNTH_SOURCES) \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail -30 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck/prepare.py --dir $(EQ_DIR) --top defrag --netlist $(EQ_NETLIST) \
	  $(if $(wildcard $(SYNTH_DIR)/stages),--stages $(SYNTH_DIR)/stages) --drop-port scan_out \
	  --clock core_clk --clock hclk --clock tclk --hold scan_en=0 $(addprefix --lib ,$(EQ_LIBS)) \
	  --threads $(THREADS) --budget $(EQ_BUDGET_S)
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > out/eqcheck.txt 2>&1; \
	  status=$$?; grep -h 'Verdict' out/eqcheck.txt || tail -20 out/eqcheck.txt; exit $$status

# RELEASE PAIR
# Release 2.1's netlist against release 2.0's, register by register, with what tools/eqcheck/release21.cuts
# lists cut out of both. The sweep cuts only the new instances, and its differing points must be exactly
# the argued ones.
PAIR_DIR ?= $(BUILD)/pair21
PAIR_GOLDEN ?= $(BUILD)/g1200/syn/defrag.synth.v
PAIR_NETLIST ?= $(BUILD)/g1200lp/syn/defrag.synth.v
PAIR_CUTS := $(CURDIR)/tools/eqcheck/release21.cuts
# Release 2.3's registers against release 2.2's
PAIR_CUTS_23 := $(CURDIR)/tools/eqcheck/release23.cuts
PAIR_SCRIPT := $(CURDIR)/tools/eqcheck/release_pair.py
PAIR_ARGS = --golden $(PAIR_GOLDEN) --netlist $(PAIR_NETLIST) --cuts $(PAIR_CUTS) --top defrag \
  --drop-port scan_out --clock core_clk --clock hclk --clock tclk --hold scan_en=0 \
  $(addprefix --lib ,$(EQ_LIBS)) --threads $(THREADS) --budget $(EQ_BUDGET_S)

.PHONY: release-pair
release-pair:
	rm -rf $(PAIR_DIR)
	python3 $(PAIR_SCRIPT) prepare --dir $(PAIR_DIR)/proof $(PAIR_ARGS)
	python3 $(PAIR_SCRIPT) prepare --dir $(PAIR_DIR)/sweep --compare-all $(PAIR_ARGS)
	cd $$(realpath $(PAIR_DIR)/proof) && { eqcheck --config job.yaml > out/eqcheck.txt 2>&1; \
	  python3 $(PAIR_SCRIPT) judge --dir . --cuts $(PAIR_CUTS); }
	cd $$(realpath $(PAIR_DIR)/sweep) && { eqcheck --config job.yaml > out/eqcheck.txt 2>&1; \
	  python3 $(PAIR_SCRIPT) judge --dir . --cuts $(PAIR_CUTS); }
