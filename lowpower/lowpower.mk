# RELEASE 2.1: SOURCES AND DESIGN FILE
# Release 2.1 is the power recovery of the 1.2 GHz grade. Its RTL is release 2.0's with lowpower/rtl.patch
# applied in a copy of its own, and it is built from synthesis at the grade's 833 ps core period.
LP_DIR ?= $(BUILD)/g1200lp
LP_SRC := $(LP_DIR)/src
LP_PATCH := lowpower/rtl.patch
LP_DESIGN := $(LP_DIR)/design.json
LP_SETTINGS := lowpower/settings.tcl
LP_SCHEDULE := lowpower/clock_schedule.tsv

.PHONY: lowpower-src lowpower-force

$(LP_DIR)/src.md5: $(LP_PATCH) $(GRADE_DIR)/src.md5 lowpower/lowpower.mk lowpower-force
	@mkdir -p $(@D)
	@md5sum $(LP_PATCH) $(GRADE_DIR)/src.md5 lowpower/lowpower.mk > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# The patch may touch RTL files alone. A file that it adds joins the file list after the clock gate.
$(LP_DESIGN): $(LP_DIR)/src.md5 $(GRADE_DESIGN)
	@! grep -E '^(\+\+\+|---) ' $(LP_PATCH) | grep -vE '^(\+\+\+|---) ([ab]/rtl/[a-z_]+\.sv|/dev/null)([[:space:]]|$$)' \
	  || { echo "$(LP_PATCH) touches files outside rtl/"; exit 1; }
	rm -rf $(LP_SRC) $@
	mkdir -p $(LP_SRC)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/design.json $(LP_SRC)/
	patch -d $(LP_SRC) -p1 --quiet --no-backup-if-mismatch < $(LP_PATCH)
	python3 -c 'import json, os, re, sys; \
	  d = json.load(open(sys.argv[1])); \
	  old, new = sys.argv[2], sys.argv[3]; \
	  fix = lambda f: re.sub("^" + re.escape(old) + "/", new + "/", f); \
	  d["files"] = [fix(f) for f in d["files"]]; \
	  d["bench"]["files"] = [fix(f) for f in d["bench"]["files"]]; \
	  listed = set(os.path.basename(f) for f in d["files"]); \
	  added = sorted(n for n in os.listdir(new + "/rtl") if n.endswith(".sv") and n not in listed); \
	  at = next(i for i, f in enumerate(d["files"]) if f.endswith("/defrag_clock_gate.sv")) + 1; \
	  d["files"][at:at] = [new + "/rtl/" + n for n in added]; \
	  json.dump(d, open(sys.argv[4], "w"), indent=2)' $(GRADE_DESIGN) $(GRADE_SRC) $(LP_SRC) $@
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $@ > $(LP_DIR)/files.f

lowpower-src: $(LP_DESIGN)

lowpower-force:

# SYNTHESIS AND LAYOUT
# Release 1.0's stage rules run in the release's own folders with the grade's settings and its own read
# after them, its own schedule, and the grade's period and pins.
LP_SYNTH_DIR := $(LP_DIR)/syn
LP_SYNTH_NETLIST := $(LP_SYNTH_DIR)/defrag.synth.v
LP_SOURCES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LP_DESIGN))
LP_VARS = SYNTH_DIR=$(LP_SYNTH_DIR) SYNTH_SOURCES="$(LP_SOURCES)" PNR_DIR=$(LP_DIR)/pnr \
  PNR_NETLIST=$(LP_SYNTH_NETLIST) PNR_GRADE_SETTINGS="$(GRADE_SETTINGS) $(LP_SETTINGS)" PNR_SCHEDULE=$(LP_SCHEDULE) \
  CORE_PERIOD=$(GRADE_PERIOD) SYNTH_FLAVOURS="$(GRADE_SYNTH_FLAVOURS)" EQ_DIR=$(LP_DIR)/eq THREADS=$(THREADS) \
  PNR_PINS_SCRIPT=flow/pins_released.tcl PNR_PINS_TABLE=$(GRADE_PINS)

.PHONY: lowpower-synth lowpower-place lowpower-place-gpl lowpower-cts lowpower-route lowpower lowpower-classes

lowpower-synth: $(LP_DESIGN)
	$(MAKE) --no-print-directory synth $(LP_VARS)

lowpower-place-gpl: $(LP_DESIGN)
	$(MAKE) --no-print-directory place-gpl $(LP_VARS)

lowpower-place: $(LP_DESIGN)
	$(MAKE) --no-print-directory place $(LP_VARS)

lowpower-cts: $(LP_DESIGN)
	$(MAKE) --no-print-directory cts $(LP_VARS)

lowpower-route: $(LP_DESIGN)
	$(MAKE) --no-print-directory route $(LP_VARS)

lowpower: $(LP_DESIGN)
	$(MAKE) --no-print-directory final $(LP_VARS)

lowpower-classes: $(LP_DESIGN)
	$(MAKE) --no-print-directory classes $(LP_VARS)

# VIEWS, SIGN-OFF AND OWN CHECKS OF RELEASE 2.1
LP_CONFIG ?= signoff/defrag_1200_lp.toml
LP_CHECKS = $(LP_VARS) CHECKS_DIR=$(LP_DIR)/checks PINS_DIR=$(LP_DIR)/checks/pins \
  PINS_CASE_DIR=$(LP_DIR)/checks/pins-case

.PHONY: lowpower-views lowpower-signoff-run lowpower-own-checks lowpower-equivalence

lowpower-views: lowpower
	$(MAKE) --no-print-directory views $(LP_VARS)

lowpower-signoff-run:
	signoff run $(LP_CONFIG) -j $(THREADS)

lowpower-own-checks: $(LP_DESIGN)
	$(MAKE) --no-print-directory scan-sim scan-sim-case $(LP_CHECKS) \
	  SCAN_NETLIST=$(LP_DIR)/pnr/final/defrag.v SCAN_CHAIN_LIST=$(LP_DIR)/pnr/scan_chains.tsv
	$(MAKE) --no-print-directory xcheck xcheck-case $(LP_CHECKS) XCHECK_FILES=$(LP_DIR)/files.f
	$(MAKE) --no-print-directory check-floorplan check-floorplan-case $(LP_CHECKS)
	$(MAKE) --no-print-directory targets targets-case $(LP_CHECKS) TARGETS_SIGNOFF=$(BUILD)/signoff/defrag_1200_lp \
	  TARGETS_LIMITS=lowpower/targets.txt
	$(MAKE) --no-print-directory check-pins check-pins-case check-pins-doc views-check views-check-case \
	  model-check-case model-check $(LP_CHECKS)
	$(MAKE) --no-print-directory lowpower-assertion-cases
	$(MAKE) --no-print-directory release-pair THREADS=$(THREADS)

# The netlist of global placement, scan and spares included, against the release's RTL.
lowpower-equivalence: $(LP_DESIGN)
	$(MAKE) --no-print-directory equivalence $(LP_VARS) EQ_NETLIST=$(LP_DIR)/pnr/8_scan_stitch.v

# POWER SPLIT
# Sign-off's power of releases 2.0 and 2.1 on the whole workload run, from their sign-off runs, on the
# workload's steady window at full load, and on a window of the moves run in which every context is past
# IDLE: from the last ARM to the cycle before the first switch. Each instance's power is then summed by
# part.
LP_MOVE_WINDOW := workload = "test=moves"\nfrom_ns = 3600\nto_ns = 5580
LP_STEADY_WINDOW := from_ns = "steady_from_ns"\nto_ns = "steady_to_ns"
LP_POWER_DIR := $(LP_DIR)/power

.PHONY: lowpower-power
lowpower-power:
	@mkdir -p $(LP_POWER_DIR)
	@test -s $(BUILD)/signoff/defrag_1200/report.json -a -s $(BUILD)/signoff/defrag_1200_lp/report.json \
	  || { echo "run the sign-off of releases 2.0 and 2.1 first"; exit 1; }
	{ cat $(GRADE_CONFIG); printf '\n[power]\n$(LP_MOVE_WINDOW)\n'; } > $(LP_POWER_DIR)/moves_2.0.toml
	{ cat $(LP_CONFIG); printf '\n[power]\n$(LP_MOVE_WINDOW)\n'; } > $(LP_POWER_DIR)/moves_2.1.toml
	{ cat $(GRADE_CONFIG); printf '\n[power]\n$(LP_STEADY_WINDOW)\n'; } > $(LP_POWER_DIR)/steady_2.0.toml
	{ cat $(LP_CONFIG); printf '\n[power]\n$(LP_STEADY_WINDOW)\n'; } > $(LP_POWER_DIR)/steady_2.1.toml
	for run in moves_2.0 moves_2.1 steady_2.0 steady_2.1; do \
	  signoff run $(LP_POWER_DIR)/$$run.toml --only power --out $(BUILD)/signoff/$$run -j $(THREADS) || exit 1; done
	python3 lowpower/power_split.py --run "2.0 workload=$(BUILD)/signoff/defrag_1200" --run "2.0 steady=$(BUILD)/signoff/steady_2.0" \
	  --run "2.0 moves=$(BUILD)/signoff/moves_2.0" --run "2.1 workload=$(BUILD)/signoff/defrag_1200_lp" \
	  --run "2.1 steady=$(BUILD)/signoff/steady_2.1" --run "2.1 moves=$(BUILD)/signoff/moves_2.1" \
	  --output $(LP_POWER_DIR)/power_split.tsv

# ASSERTIONS OF THE GATED MACROS
# Behind a gate the locked macro models no longer show a reader of a held output, so assertions beside
# the output registers do. Each copy with a deliberate bug must stop on its assertion.
.PHONY: lowpower-assertion-cases
lowpower-assertion-cases: $(LP_DESIGN)
	$(MAKE) --no-print-directory assertion-case $(LP_CHECKS) ASSERT_CASE_DESIGN=$(LP_DESIGN) \
	  ASSERT_CASE_PATCH=tests/cases/lowpower_held_output.patch ASSERT_CASE_ASSERTION=active_from_read
	$(MAKE) --no-print-directory assertion-case $(LP_CHECKS) ASSERT_CASE_DESIGN=$(LP_DESIGN) \
	  ASSERT_CASE_PATCH=tests/cases/lowpower_late_standby.patch ASSERT_CASE_ASSERTION=standby_current
