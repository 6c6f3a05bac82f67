# 1.2 GHZ GRADE: SOURCES AND DESIGN FILE
# The grade is release 1.2's function, built from synthesis at an 833 ps core period. An RTL change for
# timing would apply as a patch of its own, grade/rtl.patch, on top of release 1.2's patched copy. There
# is none, so the copy is release 1.2's sources as they are.
GRADE_DIR ?= $(BUILD)/g1200
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCH := $(wildcard grade/rtl.patch)
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_PERIOD := 833
GRADE_PERIOD_NS := 0.833
GRADE_SETTINGS := grade/settings.tcl
GRADE_SCHEDULE := grade/clock_schedule.tsv
GRADE_PINS := grade/pins.tsv

.PHONY: grade-src grade-force

$(GRADE_DIR)/src.md5: $(GRADE_PATCH) $(ECO2_DIR)/src.md5 grade/grade.mk grade-force
	@mkdir -p $(@D)
	@md5sum $(GRADE_PATCH) $(ECO2_DIR)/src.md5 grade/grade.mk > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# The patch may touch RTL files alone. The design file takes the grade's file list and core period, so
# that the bench runs at 0.833 ns.
$(GRADE_DESIGN): $(GRADE_DIR)/src.md5 $(ECO2_DESIGN)
	@! cat $(GRADE_PATCH) /dev/null | grep -E '^(\+\+\+|---) ' | grep -vE '^(\+\+\+|---) [ab]/rtl/[a-z_]+\.sv$$' \
	  || { echo "$(GRADE_PATCH) touches files outside rtl/"; exit 1; }
	rm -rf $(GRADE_SRC) $@
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/design.json $(GRADE_SRC)/
	$(if $(GRADE_PATCH),patch -d $(GRADE_SRC) -p1 --quiet --no-backup-if-mismatch < $(GRADE_PATCH))
	python3 -c 'import json, re, sys; \
	  d = json.load(open(sys.argv[1])); \
	  fix = lambda f: re.sub(r"^(rtl|tb)/", sys.argv[2] + r"/\1/", f); \
	  d["files"] = [fix(f) for f in d["files"]]; \
	  d["bench"]["files"] = [fix(f) for f in d["bench"]["files"]]; \
	  clock = next(c for c in d["clocks"] if c["port"] == "core_clk"); \
	  clock["period_ns"] = clock["target_ns"] = float(sys.argv[3]); \
	  json.dump(d, open(sys.argv[4], "w"), indent=2)' $(GRADE_SRC)/design.json $(GRADE_SRC) $(GRADE_PERIOD_NS) $@
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $@ > $(GRADE_DIR)/files.f

grade-src: $(GRADE_DESIGN)

grade-force:

# SYNTHESIS AND LAYOUT
# Release 1.0's stage rules run in the grade's own folders with the grade's settings, schedule and period.
GRADE_SYNTH_DIR := $(GRADE_DIR)/syn
GRADE_SYNTH_NETLIST := $(GRADE_SYNTH_DIR)/defrag.synth.v
# Synthesis maps to RVT and LVT, and SLVT is left to the repair of paths that LVT does not close.
GRADE_SYNTH_FLAVOURS := RVT LVT
GRADE_SOURCES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GRADE_DESIGN))
GRADE_VARS = SYNTH_DIR=$(GRADE_SYNTH_DIR) SYNTH_SOURCES="$(GRADE_SOURCES)" PNR_DIR=$(GRADE_DIR)/pnr \
  PNR_NETLIST=$(GRADE_SYNTH_NETLIST) PNR_GRADE_SETTINGS=$(GRADE_SETTINGS) PNR_SCHEDULE=$(GRADE_SCHEDULE) \
  CORE_PERIOD=$(GRADE_PERIOD) SYNTH_FLAVOURS="$(GRADE_SYNTH_FLAVOURS)" EQ_DIR=$(GRADE_DIR)/eq THREADS=$(THREADS) \
  PNR_PINS_SCRIPT=flow/pins_released.tcl PNR_PINS_TABLE=$(GRADE_PINS)

.PHONY: grade-synth grade-place grade-place-gpl grade-cts grade-route grade grade-classes

grade-synth: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory synth $(GRADE_VARS)

grade-place-gpl: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory place-gpl $(GRADE_VARS)

grade-place: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory place $(GRADE_VARS)

grade-cts: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory cts $(GRADE_VARS)

grade-route: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory route $(GRADE_VARS)

grade: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory final $(GRADE_VARS)

grade-classes: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory classes $(GRADE_VARS)

# REARM CASES ON RELEASE 1.1 AT THE GRADE'S PERIOD
# The rearm cases were shown to find release 1.1's fault at core periods from 0.85 to 1.1 ns. Here the
# locked bench runs them on release 1.1's RTL at 0.833 ns. A failing run is the expected outcome and is
# recorded; the target fails only when the run cannot be made.
GRADE_PROBE_DIR := $(GRADE_DIR)/rearm-probe
GRADE_CONFIG ?= signoff/defrag_1200.toml

.PHONY: grade-rearm-probe
grade-rearm-probe: $(GRADE_DESIGN)
	rm -rf $(GRADE_PROBE_DIR)
	mkdir -p $(GRADE_PROBE_DIR)/old
	cp -r $(ECO_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_PROBE_DIR)/old/
	python3 -c 'import json, re, sys; \
	  d = json.load(open(sys.argv[1])); \
	  d["files"] = [re.sub(r"^.*/rtl/", sys.argv[2] + "/rtl/", f) for f in d["files"]]; \
	  d["bench"]["plusargs"] = [p for p in d["bench"]["plusargs"] if "rearm" in p]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(GRADE_DESIGN) $(GRADE_PROBE_DIR)/old $(GRADE_PROBE_DIR)/old.json
	sed -e 's#^design = .*#design = "$(GRADE_PROBE_DIR)/old.json"#' $(GRADE_CONFIG) > $(GRADE_PROBE_DIR)/old.toml
	signoff run $(GRADE_PROBE_DIR)/old.toml --only bench --out $(BUILD)/signoff/g1200-rearm-probe -j 4 > $(GRADE_PROBE_DIR)/old.log 2>&1; \
	  grep -q '^SIGNOFF' $(GRADE_PROBE_DIR)/old.log || { echo "the rearm probe did not end"; tail $(GRADE_PROBE_DIR)/old.log; exit 1; }
	@grep -h 'period\|^\(PASS\|FAIL\) *bench' $(GRADE_PROBE_DIR)/old.log
	@grep -q '^FAIL *bench' $(GRADE_PROBE_DIR)/old.log \
	  && echo "release 1.1's RTL fails the rearm cases at $(GRADE_PERIOD_NS) ns" \
	  || echo "release 1.1's RTL passes the rearm cases at $(GRADE_PERIOD_NS) ns: they no longer find its fault"

# VIEWS, SIGN-OFF AND OWN CHECKS OF RELEASE 2.0
GRADE_CHECKS = $(GRADE_VARS) CHECKS_DIR=$(GRADE_DIR)/checks PINS_DIR=$(GRADE_DIR)/checks/pins \
  PINS_CASE_DIR=$(GRADE_DIR)/checks/pins-case

.PHONY: grade-views grade-signoff-run grade-own-checks grade-checks grade-model-check grade-equivalence

grade-views: grade
	$(MAKE) --no-print-directory views $(GRADE_VARS)

grade-signoff-run:
	signoff run $(GRADE_CONFIG) -j $(THREADS)

# The model check of release 2.0 fails as listed in signoff/pending, so make signoff runs it last of all.
grade-own-checks: grade-checks grade-model-check

grade-checks: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory scan-sim scan-sim-case $(GRADE_CHECKS) \
	  SCAN_NETLIST=$(GRADE_DIR)/pnr/final/defrag.v SCAN_CHAIN_LIST=$(GRADE_DIR)/pnr/scan_chains.tsv
	$(MAKE) --no-print-directory xcheck xcheck-case $(GRADE_CHECKS) XCHECK_FILES=$(GRADE_DIR)/files.f
	$(MAKE) --no-print-directory check-floorplan check-floorplan-case $(GRADE_CHECKS)
	$(MAKE) --no-print-directory targets targets-case $(GRADE_CHECKS) TARGETS_SIGNOFF=$(BUILD)/signoff/defrag_1200
	$(MAKE) --no-print-directory check-pins check-pins-case check-pins-doc views-check views-check-case \
	  model-check-case $(GRADE_CHECKS)

grade-model-check: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory model-check $(GRADE_CHECKS)

# The netlist of global placement, scan included, against the grade's RTL.
grade-equivalence: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory equivalence $(GRADE_VARS) EQ_NETLIST=$(GRADE_DIR)/pnr/8_scan_stitch.v

# RELEASED PIN TABLE
# The grade's pins are release 1.2's. The table is made again from that layout only when its pins change.
.PHONY: grade-pins
grade-pins:
	@test -s $(ECO2_DIR)/pnr/final/defrag.def || { echo "release 1.2's layout is missing, run make eco2 first"; exit 1; }
	python3 flow/pin_table.py shapes --def $(ECO2_DIR)/pnr/final/defrag.def --source "release 1.2's routed DEF" \
	  --command-name "make grade-pins" --output $(GRADE_PINS)

