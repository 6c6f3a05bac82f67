# PROJECT CHECKS

FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR = $(BUILD)/checks
CHECKS_THREADS ?= 4
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES = $(sort $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v)) $(CELL_MODELS)/empty.v
ICG_MODEL = $(wildcard $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_*.v)
MACRO_MODELS = models/fakeregfile_128x64.sv models/fakeram7_64x28.sv
SIMULATE = timeout 1800 poppy sim -nospecify --threads $(CHECKS_THREADS) --seed 1

.PHONY: scan-prepare scan-sim scan-sim-case xcheck xcheck-case targets targets-case

# $(1) log, $(2) pattern of the summary the run must end with, $(3) lines to show
define checks_expect
	@grep -E '$(3)' $(1) || true
	@grep -qE '$(2)' $(1) || { tail -20 $(1); echo "$(1) does not end as expected"; exit 1; }
endef

# SCAN SHIFT ON THE NETLIST
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD)/pnr/final/defrag.v) $(BUILD)/pnr/8_scan_stitch.v)
SCAN_CHAIN_LIST ?= $(BUILD)/pnr/scan_chains.tsv
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_CASE_DIR = $(CHECKS_DIR)/scan-case
SCAN_CASE_CHAIN ?= 7
SCAN_SOURCES = $(CELL_MODEL_FILES) $(SCAN_DIR)/cell_flavours.v $(MACRO_MODELS)
SCAN_BENCH = tests/scan/scan_shift_tb.sv --top scan_shift_tb -I $(SCAN_DIR)

scan-prepare:
	@mkdir -p $(SCAN_DIR)
	@test -n "$(ICG_MODEL)" || { echo "no cell models in $(CELL_MODELS)"; exit 1; }
	python3 tests/scan/chain_table.py --chains $(SCAN_CHAIN_LIST) --netlist $(SCAN_NETLIST) --output $(SCAN_DIR)/scan_chains.svh
	python3 tests/scan/cell_flavours.py --models $(CELL_MODELS) --output $(SCAN_DIR)/cell_flavours.v

scan-sim: scan-prepare
	$(SIMULATE) $(SCAN_SOURCES) $(SCAN_NETLIST) $(SCAN_BENCH) > $(SCAN_DIR)/simulation.log 2>&1 \
	  || { grep -E '^chain|passed,|ERROR' $(SCAN_DIR)/simulation.log || tail -20 $(SCAN_DIR)/simulation.log; exit 1; }
	$(call checks_expect,$(SCAN_DIR)/simulation.log,^[0-9]+ passed. 0 failed$$,^chain|passed.)

# One chain of a copy of the netlist skips a flop, and only that chain must fail.
scan-sim-case: scan-prepare
	@mkdir -p $(SCAN_CASE_DIR)
	python3 tests/cases/break_scan_chain.py --chains $(SCAN_CHAIN_LIST) --netlist $(SCAN_NETLIST) \
	  --chain $(SCAN_CASE_CHAIN) --output $(SCAN_CASE_DIR)/defrag_broken.v
	@if $(SIMULATE) $(SCAN_SOURCES) $(SCAN_CASE_DIR)/defrag_broken.v $(SCAN_BENCH) > $(SCAN_CASE_DIR)/simulation.log 2>&1; then \
	    echo "the scan simulation passed a broken chain"; exit 1; fi
	$(call checks_expect,$(SCAN_CASE_DIR)/simulation.log,^chain +$(SCAN_CASE_CHAIN) .*FAIL$$,FAIL|passed.)
	@grep -qE '^[0-9]+ passed. 1 failed$$' $(SCAN_CASE_DIR)/simulation.log || { echo "more chains failed than the broken one"; exit 1; }
	@echo "the scan simulation refused the broken chain $(SCAN_CASE_CHAIN), as it should"

# UNKNOWN CONTROL OUTPUTS AFTER RESET
XCHECK_FILES ?= rtl/files.f
XCHECK_DIR = $(CHECKS_DIR)/xcheck
XCHECK_CASE_DIR = $(CHECKS_DIR)/xcheck-case
XCHECK_BENCH = $(MACRO_MODELS) -v $(ICG_MODEL) tests/xcheck/xcheck_tb.sv --top xcheck_tb -G MOVES=$(MOVES)
XCHECK_LINES = PASS$$|FAIL$$|passed.

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@test -n "$(ICG_MODEL)" || { echo "no cell models in $(CELL_MODELS)"; exit 1; }
	$(SIMULATE) -f $(XCHECK_FILES) $(XCHECK_BENCH) > $(XCHECK_DIR)/simulation.log 2>&1 \
	  || { grep -E '$(XCHECK_LINES)|ERROR' $(XCHECK_DIR)/simulation.log || tail -20 $(XCHECK_DIR)/simulation.log; exit 1; }
	$(call checks_expect,$(XCHECK_DIR)/simulation.log,^[0-9]+ passed. 0 failed$$,$(XCHECK_LINES))

# A copy of the RTL keeps fab_valid's register out of reset.
xcheck-case:
	@mkdir -p $(XCHECK_CASE_DIR)
	python3 tests/cases/drop_reset.py --files $(XCHECK_FILES) --output $(XCHECK_CASE_DIR)/rtl
	@if $(SIMULATE) -f $(XCHECK_CASE_DIR)/rtl/files.f $(XCHECK_BENCH) > $(XCHECK_CASE_DIR)/simulation.log 2>&1; then \
	    echo "the unknown check passed an RTL without the reset"; exit 1; fi
	$(call checks_expect,$(XCHECK_CASE_DIR)/simulation.log,^fab_valid .*FAIL$$,$(XCHECK_LINES))
	@echo "the unknown check refused the register without reset, as it should"

# LAYOUT TARGETS
# The layout is the final one where it exists, else the latest stage; sign-off's slow-corner SPEF is
# read only with the final layout it was extracted from.
CHECKS_STAGES = $(shell ls $(PNR_DIR)/*.odb 2>/dev/null | awk -F/ '{ split($$NF, part, "_"); print part[1], $$0 }' | sort -n | cut -d' ' -f2)
TARGETS_LAYOUT ?= $(firstword $(wildcard $(PNR_DIR)/final/defrag.odb) $(lastword $(CHECKS_STAGES)))
TARGETS_START ?= $(PNR_DIR)/6_scan_swap.odb
TARGETS_SIGNOFF ?= $(BUILD)/signoff/defrag
TARGETS_PARASITICS = $(wildcard $(TARGETS_SIGNOFF)/parasitics/*.spef)
TARGETS_SPEF ?= $(if $(filter %/final/defrag.odb,$(TARGETS_LAYOUT)),$(firstword $(filter %slow.spef %SS.spef %ss.spef,$(TARGETS_PARASITICS))))
TARGETS_DIR = $(CHECKS_DIR)/targets
TARGETS_CASE_DIR = $(CHECKS_DIR)/targets-case
# The clock-tree stage is judged on placed wires, as the flow estimates them there.
TARGETS_ESTIMATE ?=
TARGETS_ENV = FLOW_HOME=$(FLOW_HOME) PNR_DIR=$(TARGETS_DIR) TARGET_START=$(TARGETS_START) CLOCK_SCHEDULE=$(PNR_SCHEDULE) \
  GRADE_SETTINGS="$(PNR_GRADE_SETTINGS)" CORE_PERIOD=$(CORE_PERIOD) TARGET_ESTIMATE=$(TARGETS_ESTIMATE)
TARGETS_FUNC = $(TARGETS_ENV) TARGET_MODE=func SDC=flow/constraints/defrag_func.sdc
TARGETS_SHIFT = $(TARGETS_ENV) TARGET_MODE=shift SDC=flow/constraints/defrag_shift.sdc
TARGETS_TOOL = laypnr -threads $(THREADS) -no_splash -exit
TARGETS_LINES = ^(TARGET|SCHEDULE|NOTE)|targets missed|missing input|unknown mode|all targets met
TARGETS_COUNT = 14
# A release may tighten limits in a file of its own.
TARGETS_LIMITS ?=

# The functional pass measures all but tclk, the shift pass tclk alone. Both run, and either fails the target.
targets:
	@mkdir -p $(TARGETS_DIR)
	@test -n "$(TARGETS_LAYOUT)" || { echo "no layout database in $(PNR_DIR)"; exit 1; }
	@echo "targets on $(TARGETS_LAYOUT)"
	@$(TARGETS_FUNC) TARGET_LAYOUT=$(TARGETS_LAYOUT) TARGET_SPEF=$(TARGETS_SPEF) TARGET_LIMITS=$(TARGETS_LIMITS) $(TARGETS_TOOL) flow/checks/targets.tcl \
	  > $(TARGETS_DIR)/targets.log 2>&1; func_status=$$?; grep -E '$(TARGETS_LINES)' $(TARGETS_DIR)/targets.log; \
	  $(TARGETS_SHIFT) TARGET_LAYOUT=$(TARGETS_LAYOUT) TARGET_SPEF=$(TARGETS_SPEF) TARGET_LIMITS=$(TARGETS_LIMITS) $(TARGETS_TOOL) flow/checks/targets.tcl \
	  > $(TARGETS_DIR)/targets_shift.log 2>&1; shift_status=$$?; grep -E '$(TARGETS_LINES)' $(TARGETS_DIR)/targets_shift.log; \
	  if [ $$func_status -ne 0 ] || [ $$shift_status -ne 0 ]; then \
	    echo "targets failed, logs in $(TARGETS_DIR)/targets.log and targets_shift.log"; exit 1; fi

# Each target must fail once: all of them under stricter limits in both passes, hold buffers and SLVT on
# a layout with renamed and swapped cells, and the run as a whole on a missing SPEF.
targets-case:
	@mkdir -p $(TARGETS_CASE_DIR)
	@test -n "$(TARGETS_LAYOUT)" || { echo "no layout database in $(PNR_DIR)"; exit 1; }
	@if $(TARGETS_FUNC) TARGET_LAYOUT=$(TARGETS_LAYOUT) TARGET_LIMITS=tests/cases/strict_targets.txt $(TARGETS_TOOL) \
	    flow/checks/targets.tcl > $(TARGETS_CASE_DIR)/strict.log 2>&1; then echo "targets passed stricter limits"; exit 1; fi
	@if $(TARGETS_SHIFT) TARGET_LAYOUT=$(TARGETS_LAYOUT) TARGET_LIMITS=tests/cases/strict_targets.txt $(TARGETS_TOOL) \
	    flow/checks/targets.tcl > $(TARGETS_CASE_DIR)/strict_shift.log 2>&1; then echo "tclk targets passed stricter limits"; exit 1; fi
	@grep -hE '^TARGET' $(TARGETS_CASE_DIR)/strict.log $(TARGETS_CASE_DIR)/strict_shift.log
	@test "$$(cat $(TARGETS_CASE_DIR)/strict.log $(TARGETS_CASE_DIR)/strict_shift.log | grep -cE '^TARGET .* FAIL$$')" -eq $(TARGETS_COUNT) \
	  && grep -qE '^TARGET insertion_delay_tclk .* FAIL$$' $(TARGETS_CASE_DIR)/strict_shift.log \
	  && grep -qE '^TARGET unscheduled_skew_tclk .* FAIL$$' $(TARGETS_CASE_DIR)/strict_shift.log \
	  && ! grep -qE '^TARGET .* PASS$$' $(TARGETS_CASE_DIR)/strict.log $(TARGETS_CASE_DIR)/strict_shift.log \
	  || { echo "not all $(TARGETS_COUNT) targets failed their stricter limits"; exit 1; }
	$(TARGETS_ENV) CASE_INPUT=$(TARGETS_LAYOUT) CASE_OUTPUT=$(TARGETS_CASE_DIR)/bad_layout.odb $(TARGETS_TOOL) \
	  tests/cases/bad_layout.tcl > $(TARGETS_CASE_DIR)/bad_layout.log 2>&1 || { tail -20 $(TARGETS_CASE_DIR)/bad_layout.log; exit 1; }
	@if $(TARGETS_FUNC) TARGET_LAYOUT=$(TARGETS_CASE_DIR)/bad_layout.odb $(TARGETS_TOOL) flow/checks/targets.tcl \
	    > $(TARGETS_CASE_DIR)/bad.log 2>&1; then echo "targets passed the edited layout"; exit 1; fi
	@grep -E '^TARGET (hold_buffer_area|slvt_share) ' $(TARGETS_CASE_DIR)/bad.log
	@grep -qE '^TARGET hold_buffer_area .* FAIL$$' $(TARGETS_CASE_DIR)/bad.log && grep -qE '^TARGET slvt_share .* FAIL$$' $(TARGETS_CASE_DIR)/bad.log \
	  || { echo "hold buffers or SLVT passed the edited layout"; exit 1; }
	@if $(TARGETS_FUNC) TARGET_LAYOUT=$(TARGETS_LAYOUT) TARGET_SPEF=$(TARGETS_CASE_DIR)/absent.spef $(TARGETS_TOOL) \
	    flow/checks/targets.tcl > $(TARGETS_CASE_DIR)/missing.log 2>&1; then echo "targets ran without their SPEF"; exit 1; fi
	@grep -h 'missing input' $(TARGETS_CASE_DIR)/missing.log
	@echo "every target failed on its bad input, as it should"

# ASSERTIONS ON A BROKEN COPY
# A copy of the RTL with one deliberate bug runs one testbench run, which must stop on the named
# assertion.
ASSERT_CASE_DESIGN ?=
ASSERT_CASE_PATCH ?=
ASSERT_CASE_ASSERTION ?=
ASSERT_CASE_RUN ?= +test=moves
ASSERT_CASE_DIR = $(CHECKS_DIR)/assertion-case/$(basename $(notdir $(ASSERT_CASE_PATCH)))

.PHONY: assertion-case
assertion-case:
	@test -s "$(ASSERT_CASE_DESIGN)" -a -s "$(ASSERT_CASE_PATCH)" -a -n "$(ASSERT_CASE_ASSERTION)" \
	  || { echo "assertion-case needs ASSERT_CASE_DESIGN, ASSERT_CASE_PATCH and ASSERT_CASE_ASSERTION"; exit 1; }
	rm -rf $(ASSERT_CASE_DIR)
	mkdir -p $(ASSERT_CASE_DIR)
	python3 tests/cases/copy_design.py --design $(ASSERT_CASE_DESIGN) --output $(ASSERT_CASE_DIR) \
	  --extra $(MACRO_MODELS) --library $(ICG_MODEL)
	patch -d $(ASSERT_CASE_DIR) -p1 --quiet --no-backup-if-mismatch < $(ASSERT_CASE_PATCH)
	@if $(SIMULATE) -f $(ASSERT_CASE_DIR)/files.f --top $$(cat $(ASSERT_CASE_DIR)/top.txt) $(ASSERT_CASE_RUN) \
	    +period_ns=$$(cat $(ASSERT_CASE_DIR)/period.txt) > $(ASSERT_CASE_DIR)/simulation.log 2>&1; then \
	    echo "the bench passed $(notdir $(ASSERT_CASE_PATCH))"; exit 1; fi
	@grep -m3 -E '$(ASSERT_CASE_ASSERTION)' $(ASSERT_CASE_DIR)/simulation.log \
	  || { tail -20 $(ASSERT_CASE_DIR)/simulation.log; echo "the run failed, but not on $(ASSERT_CASE_ASSERTION)"; exit 1; }
	@echo "$(ASSERT_CASE_ASSERTION) refused $(notdir $(ASSERT_CASE_PATCH)), as it should"
