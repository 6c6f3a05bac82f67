# ECO 3: PATCHED COPY
# The third patch applies on top of release 2.1's copy, whose sources release 2.2 shares, into a copy of
# its own. The design file is release 2.1's, so the bench runs at the grade's 0.833 ns, with the patched
# copy's runs.
ECO3_DIR := $(BUILD)/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_PATCH := eco/eco3.patch
ECO3_DESIGN := $(ECO3_DIR)/design.json

.PHONY: eco3-src eco3-force

$(ECO3_DIR)/src.md5: $(ECO3_PATCH) $(LP_DIR)/src.md5 eco/eco3.mk eco3-force
	@mkdir -p $(@D)
	@md5sum $(ECO3_PATCH) $(LP_DIR)/src.md5 eco/eco3.mk > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO3_DESIGN): $(ECO3_DIR)/src.md5 $(LP_DESIGN)
	rm -rf $(ECO3_SRC) $@
	mkdir -p $(ECO3_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/design.json $(ECO3_SRC)/
	patch -d $(ECO3_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO3_PATCH)
	python3 -c 'import json, re, sys; \
	  d = json.load(open(sys.argv[1])); \
	  fix = lambda f: re.sub("^" + re.escape(sys.argv[3]) + "/", sys.argv[4] + "/", f); \
	  d["files"] = [fix(f) for f in d["files"]]; \
	  d["bench"]["files"] = [fix(f) for f in d["bench"]["files"]]; \
	  d["bench"]["plusargs"] = json.load(open(sys.argv[2]))["bench"]["plusargs"]; \
	  json.dump(d, open(sys.argv[5], "w"), indent=2)' $(LP_DESIGN) $(ECO3_SRC)/design.json $(LP_SRC) $(ECO3_SRC) $@
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $@ > $(ECO3_DIR)/files.f

eco3-src: $(ECO3_DESIGN)

eco3-force:

# SYNTHESIS OF THE PATCHED COPY
# As release 2.1's, at the grade's period and thresholds. The netlist is release 2.3's layout's input.
ECO3_SYNTH_DIR := $(ECO3_DIR)/syn
ECO3_SYNTH_NETLIST := $(ECO3_SYNTH_DIR)/defrag.synth.v
ECO3_SOURCES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO3_DESIGN))

.PHONY: eco3-synth
eco3-synth: $(ECO3_DESIGN)
	$(MAKE) --no-print-directory synth ECO_SYNTHESIS=1 SYNTH_DIR=$(ECO3_SYNTH_DIR) SYNTH_SOURCES="$(ECO3_SOURCES)" \
	  CORE_PERIOD=$(GRADE_PERIOD) SYNTH_FLAVOURS="$(GRADE_SYNTH_FLAVOURS)"

# RELEASE 2.3'S NEW RUNS ON BOTH RELEASES
# Each run that shows a mended fault fails on release 2.2's RTL with release 2.3's bench and passes on
# release 2.3's, and each run beside it passes on both. The outcomes are held to eco/eco3_record.tsv, and
# the judge must refuse the same reports against a table with two outcomes swapped.
ECO3_RECORD_DIR := $(ECO3_DIR)/bench-record
ECO3_SIGNOFF_CONFIG ?= signoff/defrag_1200_eco3.toml
ECO3_RECORD_TABLE := eco/eco3_record.tsv
ECO3_RECORD_RUNS = $(shell python3 eco/eco3_record.py --table $(ECO3_RECORD_TABLE) --old - --new - --runs | sed -e 's/.*/"&",/' | tr -d '\n' | sed -e 's/,$$//')

.PHONY: eco3-bench-record
eco3-bench-record: $(ECO3_DESIGN)
	rm -rf $(ECO3_RECORD_DIR)
	mkdir -p $(ECO3_RECORD_DIR)/old
	cp -r $(LP_SRC)/rtl $(ECO3_SRC)/tb $(ECO3_RECORD_DIR)/old/
	python3 -c 'import json, re, sys; \
	  d = json.load(open(sys.argv[1])); \
	  d["bench"]["plusargs"] = [$(ECO3_RECORD_RUNS)]; \
	  json.dump(d, open(sys.argv[5], "w"), indent=1); \
	  fix = lambda f: re.sub("^" + re.escape(sys.argv[2]) + "/", sys.argv[3] + "/", f); \
	  d["files"] = [fix(f) for f in d["files"]]; \
	  d["bench"]["files"] = [fix(f) for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[4], "w"), indent=1)' $(ECO3_DESIGN) $(ECO3_SRC) $(ECO3_RECORD_DIR)/old \
	  $(ECO3_RECORD_DIR)/old.json $(ECO3_RECORD_DIR)/new.json
	for run in old new; do \
	  sed -e "s#^design = .*#design = \"$(ECO3_RECORD_DIR)/$$run.json\"#" $(ECO3_SIGNOFF_CONFIG) > $(ECO3_RECORD_DIR)/$$run.toml; \
	  signoff run $(ECO3_RECORD_DIR)/$$run.toml --only bench --out $(BUILD)/signoff/eco3-bench-$$run -j $(THREADS) \
	    > $(ECO3_RECORD_DIR)/$$run.log 2>&1; \
	  grep -q '^SIGNOFF' $(ECO3_RECORD_DIR)/$$run.log || { echo "bench run $$run did not end"; tail $(ECO3_RECORD_DIR)/$$run.log; exit 1; }; \
	done
	python3 eco/eco3_record.py --table $(ECO3_RECORD_TABLE) --old $(BUILD)/signoff/eco3-bench-old/report.json \
	  --new $(BUILD)/signoff/eco3-bench-new/report.json | tee $(ECO3_RECORD_DIR)/record.txt
	@if python3 eco/eco3_record.py --table tests/cases/eco3_record_swapped.tsv --old $(BUILD)/signoff/eco3-bench-old/report.json \
	    --new $(BUILD)/signoff/eco3-bench-new/report.json > $(ECO3_RECORD_DIR)/swapped.txt 2>&1; then \
	    echo "the record judge passed a table with swapped outcomes"; exit 1; fi
	@tail -1 $(ECO3_RECORD_DIR)/swapped.txt

# RELEASE 2.3: LAYOUT
# Release 2.3 lays the patched copy out anew with release 2.2's settings, core period and pins and a
# schedule table of its own with release 2.2's entries, in folders of its own, so that it takes release
# 2.2's place in the chip. Its own settings come last.
ECO3_SETTINGS := eco/eco3_settings.tcl
ECO3_SCHEDULE := eco/eco3_clock_schedule.tsv
ECO3_VARS = SYNTH_DIR=$(ECO3_SYNTH_DIR) SYNTH_SOURCES="$(ECO3_SOURCES)" PNR_DIR=$(ECO3_DIR)/pnr \
  PNR_NETLIST=$(ECO3_SYNTH_NETLIST) PNR_GRADE_SETTINGS="$(GRADE_SETTINGS) $(LP_SETTINGS) $(RS_SETTINGS) $(ECO3_SETTINGS)" \
  PNR_SCHEDULE=$(ECO3_SCHEDULE) CORE_PERIOD=$(GRADE_PERIOD) SYNTH_FLAVOURS="$(GRADE_SYNTH_FLAVOURS)" \
  EQ_DIR=$(ECO3_DIR)/eq THREADS=$(THREADS) PNR_PINS_SCRIPT=flow/pins_released.tcl PNR_PINS_TABLE=$(GRADE_PINS) \
  PNR_HOLD_INPUT=17_recovery

.PHONY: eco3-place-gpl eco3-place eco3-cts eco3-route eco3 eco3-classes eco3-equivalence eco3-clock-stage

eco3-place-gpl: $(ECO3_DESIGN)
	$(MAKE) --no-print-directory place-gpl $(ECO3_VARS)

eco3-place: $(ECO3_DESIGN)
	$(MAKE) --no-print-directory place $(ECO3_VARS)

eco3-cts: $(ECO3_DESIGN)
	$(MAKE) --no-print-directory cts $(ECO3_VARS)

eco3-route: $(ECO3_DESIGN)
	$(MAKE) --no-print-directory route $(ECO3_VARS)

eco3: $(ECO3_DESIGN)
	$(MAKE) --no-print-directory final $(ECO3_VARS)

eco3-classes: $(ECO3_DESIGN)
	$(MAKE) --no-print-directory classes $(ECO3_VARS)

# The netlist of global placement, scan and spares included, against the patched copy.
eco3-equivalence: $(ECO3_DESIGN)
	$(MAKE) --no-print-directory equivalence $(ECO3_VARS) EQ_NETLIST=$(ECO3_DIR)/pnr/8_scan_stitch.v

# The clock-tree stage's acceptance, as release 2.2's.
eco3-clock-stage: $(ECO3_DESIGN)
	$(MAKE) --no-print-directory cts $(ECO3_VARS)
	$(MAKE) --no-print-directory targets $(ECO3_CHECKS) CHECKS_DIR=$(ECO3_DIR)/checks/clock_stage \
	  TARGETS_LAYOUT=$(ECO3_DIR)/pnr/13_test_clock.odb TARGETS_LIMITS=respin/stage_targets.txt \
	  TARGETS_ESTIMATE=placement

# VIEWS, SIGN-OFF AND OWN CHECKS OF RELEASE 2.3
ECO3_CHECKS = $(ECO3_VARS) CHECKS_DIR=$(ECO3_DIR)/checks PINS_DIR=$(ECO3_DIR)/checks/pins \
  PINS_CASE_DIR=$(ECO3_DIR)/checks/pins-case

.PHONY: eco3-views eco3-signoff-run eco3-own-checks eco3-assertion-cases eco3-pair

eco3-views: eco3
	$(MAKE) --no-print-directory views $(ECO3_VARS)

eco3-signoff-run:
	signoff run $(ECO3_SIGNOFF_CONFIG) -j $(THREADS)

eco3-own-checks: $(ECO3_DESIGN)
	$(MAKE) --no-print-directory scan-sim scan-sim-case $(ECO3_CHECKS) \
	  SCAN_NETLIST=$(ECO3_DIR)/pnr/final/defrag.v SCAN_CHAIN_LIST=$(ECO3_DIR)/pnr/scan_chains.tsv
	$(MAKE) --no-print-directory xcheck xcheck-case $(ECO3_CHECKS) XCHECK_FILES=$(ECO3_DIR)/files.f
	$(MAKE) --no-print-directory check-floorplan check-floorplan-case $(ECO3_CHECKS)
	$(MAKE) --no-print-directory targets targets-case $(ECO3_CHECKS) TARGETS_SIGNOFF=$(BUILD)/signoff/defrag_1200_eco3 \
	  TARGETS_LIMITS=respin/targets.txt
	$(MAKE) --no-print-directory check-pins check-pins-case check-pins-doc views-check views-check-case \
	  model-check-case model-check $(ECO3_CHECKS)
	$(MAKE) --no-print-directory eco3-assertion-cases
	$(MAKE) --no-print-directory eco3-pair

eco3-assertion-cases: $(ECO3_DESIGN)
	$(MAKE) --no-print-directory assertion-case $(ECO3_CHECKS) ASSERT_CASE_DESIGN=$(ECO3_DESIGN) \
	  ASSERT_CASE_PATCH=tests/cases/lowpower_held_output.patch ASSERT_CASE_ASSERTION=active_from_read
	$(MAKE) --no-print-directory assertion-case $(ECO3_CHECKS) ASSERT_CASE_DESIGN=$(ECO3_DESIGN) \
	  ASSERT_CASE_PATCH=tests/cases/lowpower_late_standby.patch ASSERT_CASE_ASSERTION=standby_current

# Release 2.3's netlist against release 2.2's, register by register, with the registers that the three
# mends change cut out of both.
eco3-pair: $(ECO3_DESIGN)
	$(MAKE) --no-print-directory eco3-synth THREADS=$(THREADS)
	$(MAKE) --no-print-directory lowpower-synth THREADS=$(THREADS)
	$(MAKE) --no-print-directory release-pair THREADS=$(THREADS) PAIR_DIR=$(ECO3_DIR)/pair \
	  PAIR_GOLDEN=$(LP_SYNTH_NETLIST) PAIR_NETLIST=$(ECO3_SYNTH_NETLIST) PAIR_CUTS=$(PAIR_CUTS_23)

# SLACK OF THE CHANGED PATHS
# Worst setup and hold into the registers that the three mends change, on sign-off's parasitics of each
# release, one corner a run, for release 2.2 and release 2.3 side by side.
ECO3_PATHS_DIR := $(ECO3_DIR)/changed_paths
ECO3_PATHS_BEFORE ?= $(BUILD)/signoff/defrag_1200_lp_respin
ECO3_PATHS_AFTER ?= $(BUILD)/signoff/defrag_1200_eco3

.PHONY: eco3-changed-paths
eco3-changed-paths:
	@mkdir -p $(ECO3_PATHS_DIR)
	@for run in "2.2 $(RS_DIR)/pnr/final/defrag.odb $(ECO3_PATHS_BEFORE)" "2.3 $(ECO3_DIR)/pnr/final/defrag.odb $(ECO3_PATHS_AFTER)"; do \
	  set -- $$run; for corner in SS FF; do \
	    FLOW_HOME=$(FLOW_HOME) PNR_DIR=$(ECO3_DIR)/pnr SDC=$(PNR_SDC) SHIFT_SDC=$(PNR_SHIFT_SDC) \
	      GRADE_SETTINGS="$(GRADE_SETTINGS) $(LP_SETTINGS) $(RS_SETTINGS) $(ECO3_SETTINGS)" CLOCK_SCHEDULE=$(ECO3_SCHEDULE) \
	      CORE_PERIOD=$(GRADE_PERIOD) PATHS_CORNER=$$corner PATHS_DB=$$2 PATHS_SPEF=$$3/parasitics/$$corner.spef \
	      PATHS_GROUPS=eco/eco3_paths.tsv PATHS_REPORT=$(ECO3_PATHS_DIR)/$$1_$$corner.tsv \
	      $(PNR_TOOL) flow/changed_paths.tcl > $(ECO3_PATHS_DIR)/$$1_$$corner.log 2>&1 \
	      || { tail -5 $(ECO3_PATHS_DIR)/$$1_$$corner.log; exit 1; }; \
	    echo "release $$1 at $$corner"; column -t -s '	' $(ECO3_PATHS_DIR)/$$1_$$corner.tsv; done; done
