# RELEASE 2.2: A NEW LAYOUT OF RELEASE 2.1
# Release 2.2 synthesizes release 2.1's sources as they are, so it shares release 2.1's design file and
# netlist, and lays it out again in folders of its own with its own settings and schedule.
RS_DIR ?= $(BUILD)/g1200lpr
RS_SETTINGS := respin/settings.tcl tools/hooks/hold_missed_only.tcl
RS_SCHEDULE := respin/clock_schedule.tsv
RS_VARS = SYNTH_DIR=$(LP_SYNTH_DIR) SYNTH_SOURCES="$(LP_SOURCES)" PNR_DIR=$(RS_DIR)/pnr \
  PNR_NETLIST=$(LP_SYNTH_NETLIST) PNR_GRADE_SETTINGS="$(GRADE_SETTINGS) $(LP_SETTINGS) $(RS_SETTINGS)" \
  PNR_SCHEDULE=$(RS_SCHEDULE) CORE_PERIOD=$(GRADE_PERIOD) SYNTH_FLAVOURS="$(GRADE_SYNTH_FLAVOURS)" \
  EQ_DIR=$(RS_DIR)/eq THREADS=$(THREADS) PNR_PINS_SCRIPT=flow/pins_released.tcl PNR_PINS_TABLE=$(GRADE_PINS) \
  PNR_HOLD_INPUT=17_recovery

.PHONY: respin-place respin-place-gpl respin-cts respin-trim respin-route respin respin-classes

respin-place-gpl: $(LP_DESIGN)
	$(MAKE) --no-print-directory place-gpl $(RS_VARS)

respin-place: $(LP_DESIGN)
	$(MAKE) --no-print-directory place $(RS_VARS)

respin-cts: $(LP_DESIGN)
	$(MAKE) --no-print-directory cts $(RS_VARS)

respin-trim: $(LP_DESIGN)
	$(MAKE) --no-print-directory $(RS_DIR)/pnr/17_test_clock_trim.odb $(RS_VARS)

respin-route: $(LP_DESIGN)
	$(MAKE) --no-print-directory route $(RS_VARS)

respin: $(LP_DESIGN)
	$(MAKE) --no-print-directory final $(RS_VARS)

respin-classes: $(LP_DESIGN)
	$(MAKE) --no-print-directory classes $(RS_VARS)

# VIEWS, SIGN-OFF AND OWN CHECKS OF RELEASE 2.2
RS_CONFIG ?= signoff/defrag_1200_lp_respin.toml
RS_CHECKS = $(RS_VARS) CHECKS_DIR=$(RS_DIR)/checks PINS_DIR=$(RS_DIR)/checks/pins PINS_CASE_DIR=$(RS_DIR)/checks/pins-case

.PHONY: respin-views respin-signoff-run respin-own-checks respin-equivalence respin-assertion-cases

respin-views: respin
	$(MAKE) --no-print-directory views $(RS_VARS)

respin-signoff-run:
	signoff run $(RS_CONFIG) -j $(THREADS)

respin-own-checks: $(LP_DESIGN)
	$(MAKE) --no-print-directory scan-sim scan-sim-case $(RS_CHECKS) \
	  SCAN_NETLIST=$(RS_DIR)/pnr/final/defrag.v SCAN_CHAIN_LIST=$(RS_DIR)/pnr/scan_chains.tsv
	$(MAKE) --no-print-directory xcheck xcheck-case $(RS_CHECKS) XCHECK_FILES=$(LP_DIR)/files.f
	$(MAKE) --no-print-directory check-floorplan check-floorplan-case $(RS_CHECKS)
	$(MAKE) --no-print-directory targets targets-case $(RS_CHECKS) TARGETS_SIGNOFF=$(BUILD)/signoff/defrag_1200_lp_respin \
	  TARGETS_LIMITS=respin/targets.txt
	$(MAKE) --no-print-directory check-pins check-pins-case check-pins-doc views-check views-check-case \
	  model-check-case model-check $(RS_CHECKS)
	$(MAKE) --no-print-directory respin-assertion-cases
	$(MAKE) --no-print-directory release-pair THREADS=$(THREADS) PAIR_DIR=$(RS_DIR)/pair

# The netlist of global placement, scan and spares included, against release 2.1's RTL.
respin-equivalence: $(LP_DESIGN)
	$(MAKE) --no-print-directory equivalence $(RS_VARS) EQ_NETLIST=$(RS_DIR)/pnr/8_scan_stitch.v

respin-assertion-cases: $(LP_DESIGN)
	$(MAKE) --no-print-directory assertion-case $(RS_CHECKS) ASSERT_CASE_DESIGN=$(LP_DESIGN) \
	  ASSERT_CASE_PATCH=tests/cases/lowpower_held_output.patch ASSERT_CASE_ASSERTION=active_from_read
	$(MAKE) --no-print-directory assertion-case $(RS_CHECKS) ASSERT_CASE_DESIGN=$(LP_DESIGN) \
	  ASSERT_CASE_PATCH=tests/cases/lowpower_late_standby.patch ASSERT_CASE_ASSERTION=standby_current

# CLOCK-TREE STAGE ACCEPTANCE
# The target script on the placed database after the test clock, with the stage's own limits.
.PHONY: respin-clock-stage
respin-clock-stage: $(LP_DESIGN)
	$(MAKE) --no-print-directory cts $(RS_VARS)
	$(MAKE) --no-print-directory targets $(RS_CHECKS) CHECKS_DIR=$(RS_DIR)/checks/clock_stage \
	  TARGETS_LAYOUT=$(RS_DIR)/pnr/13_test_clock.odb TARGETS_LIMITS=respin/stage_targets.txt \
	  TARGETS_ESTIMATE=placement

# POWER SPLIT
# Sign-off's power of releases 2.1 and 2.2 on the whole workload run, on the workload's steady window at
# full load and on the moves window with every context past IDLE, split by part as for release 2.1.
RS_POWER_DIR := $(RS_DIR)/power

.PHONY: respin-power
respin-power:
	@mkdir -p $(RS_POWER_DIR)
	@test -s $(BUILD)/signoff/defrag_1200_lp/report.json -a -s $(BUILD)/signoff/defrag_1200_lp_respin/report.json \
	  || { echo "run the sign-off of releases 2.1 and 2.2 first"; exit 1; }
	{ cat $(LP_CONFIG); printf '\n[power]\n$(LP_MOVE_WINDOW)\n'; } > $(RS_POWER_DIR)/moves_2.1.toml
	{ cat $(RS_CONFIG); printf '\n[power]\n$(LP_MOVE_WINDOW)\n'; } > $(RS_POWER_DIR)/moves_2.2.toml
	{ cat $(LP_CONFIG); printf '\n[power]\n$(LP_STEADY_WINDOW)\n'; } > $(RS_POWER_DIR)/steady_2.1.toml
	{ cat $(RS_CONFIG); printf '\n[power]\n$(LP_STEADY_WINDOW)\n'; } > $(RS_POWER_DIR)/steady_2.2.toml
	for run in moves_2.1 moves_2.2 steady_2.1 steady_2.2; do \
	  signoff run $(RS_POWER_DIR)/$$run.toml --only power --out $(BUILD)/signoff/$$run -j $(THREADS) || exit 1; done
	python3 lowpower/power_split.py --run "2.1 workload=$(BUILD)/signoff/defrag_1200_lp" \
	  --run "2.1 steady=$(BUILD)/signoff/steady_2.1" --run "2.1 moves=$(BUILD)/signoff/moves_2.1" \
	  --run "2.2 workload=$(BUILD)/signoff/defrag_1200_lp_respin" --run "2.2 steady=$(BUILD)/signoff/steady_2.2" \
	  --run "2.2 moves=$(BUILD)/signoff/moves_2.2" --output $(RS_POWER_DIR)/power_split.tsv
