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
# As release 2.1's, at the grade's period and thresholds. The netlist is the reference that the rewired
# layout must equal, and the source of the change.
ECO3_SYNTH_DIR := $(ECO3_DIR)/syn
ECO3_SYNTH_NETLIST := $(ECO3_SYNTH_DIR)/defrag.synth.v
ECO3_SOURCES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO3_DESIGN))

.PHONY: eco3-synth
eco3-synth: $(ECO3_DESIGN)
	$(MAKE) --no-print-directory synth ECO_SYNTHESIS=1 SYNTH_DIR=$(ECO3_SYNTH_DIR) SYNTH_SOURCES="$(ECO3_SOURCES)" \
	  CORE_PERIOD=$(GRADE_PERIOD) SYNTH_FLAVOURS="$(GRADE_SYNTH_FLAVOURS)"

# RELEASE 2.3 BENCH ON RELEASE 2.2'S SOURCES, AND THE PENDING RUN
# The bench of release 2.3 runs on release 2.1's RTL, which release 2.2 shares, to show that its new cases
# find the switch fault, and the pending run (MISMATCHES held from the ARM cycle, which the spare cells
# cannot make) runs on both. These runs are expected to fail, so their verdicts are read from the logs and
# recorded; the target fails when a run cannot be made or ends otherwise than recorded.
ECO3_RECORD_DIR := $(ECO3_DIR)/bench-record
ECO3_SIGNOFF_CONFIG ?= signoff/defrag_1200_eco3.toml
ECO3_PENDING_RUNS = $(shell sed -e 's/\(.*\)/"\1",/' $(ECO3_SRC)/tb/runs_pending.txt | tr -d '\n' | sed -e 's/,$$//')

.PHONY: eco3-bench-record
eco3-bench-record: $(ECO3_DESIGN)
	rm -rf $(ECO3_RECORD_DIR)
	mkdir -p $(ECO3_RECORD_DIR)/old
	cp -r $(LP_SRC)/rtl $(ECO3_SRC)/tb $(ECO3_RECORD_DIR)/old/
	python3 -c 'import json, re, sys; \
	  d = json.load(open(sys.argv[1])); \
	  fix = lambda f: re.sub("^" + re.escape(sys.argv[2]) + "/", sys.argv[3] + "/", f); \
	  d["files"] = [fix(f) for f in d["files"]]; \
	  d["bench"]["files"] = [fix(f) for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[4], "w"), indent=1); \
	  d["bench"]["plusargs"] = [$(ECO3_PENDING_RUNS)]; \
	  json.dump(d, open(sys.argv[5], "w"), indent=1)' $(ECO3_DESIGN) $(ECO3_SRC) $(ECO3_RECORD_DIR)/old \
	  $(ECO3_RECORD_DIR)/old.json $(ECO3_RECORD_DIR)/old_pending.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"] = [$(ECO3_PENDING_RUNS)]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=1)' $(ECO3_DESIGN) $(ECO3_RECORD_DIR)/new_pending.json
	for run in old old_pending new_pending; do \
	  sed -e "s#^design = .*#design = \"$(ECO3_RECORD_DIR)/$$run.json\"#" $(ECO3_SIGNOFF_CONFIG) > $(ECO3_RECORD_DIR)/$$run.toml; \
	  signoff run $(ECO3_RECORD_DIR)/$$run.toml --only bench --out $(BUILD)/signoff/eco3-bench-$$run -j 4 > $(ECO3_RECORD_DIR)/$$run.log 2>&1; \
	  grep -q '^SIGNOFF' $(ECO3_RECORD_DIR)/$$run.log || { echo "bench run $$run did not end"; tail $(ECO3_RECORD_DIR)/$$run.log; exit 1; }; \
	  echo "$$run: $$(grep -h '^\(PASS\|FAIL\) *bench' $(ECO3_RECORD_DIR)/$$run.log)"; \
	  grep -q '^FAIL *bench' $(ECO3_RECORD_DIR)/$$run.log || { echo "bench run $$run passed, against its record"; exit 1; }; \
	done
