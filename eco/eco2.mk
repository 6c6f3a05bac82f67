# ECO 2: PATCHED COPY
# The second patch applies on top of the first one's copy, into a copy of its own, so that releases 1.0
# and 1.1 keep their sources.
ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCH := eco/eco2.patch
ECO2_DESIGN := $(ECO2_DIR)/design.json

.PHONY: eco2-src eco2-force

$(ECO2_DIR)/src.md5: $(ECO2_PATCH) $(ECO_DIR)/src.md5 eco/eco2.mk eco2-force
	@mkdir -p $(@D)
	@md5sum $(ECO2_PATCH) $(ECO_DIR)/src.md5 eco/eco2.mk > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO2_DESIGN): $(ECO2_DIR)/src.md5 $(ECO_DESIGN)
	rm -rf $(ECO2_SRC) $@
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/design.json $(ECO2_SRC)/
	patch -d $(ECO2_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO2_PATCH)
	sed -e 's#"\(rtl\|tb\)/#"$(ECO2_SRC)/\1/#' $(ECO2_SRC)/design.json > $@
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $@ > $(ECO2_DIR)/files.f

eco2-src: $(ECO2_DESIGN)

eco2-force:

# SYNTHESIS OF THE PATCHED COPY
# The netlist is the reference that the rewired layout must equal, and the source of the change.
ECO2_SYNTH_DIR := $(ECO2_DIR)/syn
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/defrag.synth.v
ECO2_SYNTH_SDC := $(ECO2_DIR)/constraints/synthesis.sdc
ECO2_SOURCES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_DESIGN))

.PHONY: eco2-synth
eco2-synth: $(ECO2_DESIGN)
	@mkdir -p $(dir $(ECO2_SYNTH_SDC))
	cp flow/constraints/*.sdc $(dir $(ECO2_SYNTH_SDC))
	cp flow/eco/synthesis.sdc $(ECO2_SYNTH_SDC)
	$(MAKE) --no-print-directory synth ECO_SYNTHESIS=1 SYNTH_DIR=$(ECO2_SYNTH_DIR) SYNTH_SDC=$(ECO2_SYNTH_SDC) SYNTH_SOURCES="$(ECO2_SOURCES)"

# VIEWS, SIGN-OFF AND OWN CHECKS OF RELEASE 1.2
# As for release 1.1, release 1.0's view and check rules run on the ECO's layout, with its final files
# named as old so that those rules never rebuild them.
ECO2_SIGNOFF_CONFIG ?= signoff/defrag_eco2.toml
ECO2_OLD = $(addprefix -o ,$(addprefix $(ECO2_DIR)/pnr/final/defrag.,odb def v spef gds))
ECO2_CHECKS = PNR_DIR=$(ECO2_DIR)/pnr CHECKS_DIR=$(ECO2_DIR)/checks PINS_DIR=$(ECO2_DIR)/checks/pins \
  PINS_CASE_DIR=$(ECO2_DIR)/checks/pins-case THREADS=$(THREADS)

.PHONY: eco2-views eco2-signoff-run eco2-own-checks

eco2-views: eco2
	rm -rf $(ECO2_DIR)/pnr/views
	$(MAKE) --no-print-directory views $(ECO2_CHECKS) $(ECO2_OLD)

eco2-signoff-run:
	signoff run $(ECO2_SIGNOFF_CONFIG) -j $(THREADS)

eco2-own-checks: $(ECO2_DESIGN)
	$(MAKE) --no-print-directory scan-sim scan-sim-case $(ECO2_CHECKS) \
	  SCAN_NETLIST=$(ECO2_DIR)/pnr/final/defrag.v SCAN_CHAIN_LIST=$(ECO_DIR)/pnr/scan_chains.tsv
	$(MAKE) --no-print-directory xcheck xcheck-case $(ECO2_CHECKS) XCHECK_FILES=$(ECO2_DIR)/files.f
	$(MAKE) --no-print-directory targets targets-case $(ECO2_CHECKS) TARGETS_START=$(BUILD)/pnr/6_scan_swap.odb \
	  TARGETS_SIGNOFF=$(BUILD)/signoff/defrag_eco2
	$(MAKE) --no-print-directory check-pins check-pins-case check-pins-doc views-check views-check-case \
	  model-check model-check-case $(ECO2_CHECKS) $(ECO2_OLD)
	$(MAKE) --no-print-directory eco2-repair-case THREADS=$(THREADS)

# RELEASE 1.2 BENCH ON RELEASE 1.1, AND THE PENDING RUNS
# The bench of release 1.2 runs on release 1.1's RTL to show that its new cases find the fault, and the
# pending runs (a fault left for a later change) run on both. These runs are expected to fail, so their
# verdicts are read from the logs and recorded, and the target itself fails only when a run cannot be made.
ECO2_RECORD_DIR := $(ECO2_DIR)/bench-record
ECO2_PENDING_RUNS = $(shell sed -e 's/\(.*\)/"\1",/' $(ECO2_SRC)/tb/runs_pending.txt | tr -d '\n' | sed -e 's/,$$//')

.PHONY: eco2-bench-record
eco2-bench-record: $(ECO2_DESIGN)
	rm -rf $(ECO2_RECORD_DIR)
	mkdir -p $(ECO2_RECORD_DIR)/old
	cp -r $(ECO_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/design.json $(ECO2_RECORD_DIR)/old/
	sed -e 's#"\(rtl\|tb\)/#"$(ECO2_RECORD_DIR)/old/\1/#' $(ECO2_RECORD_DIR)/old/design.json > $(ECO2_RECORD_DIR)/old.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"] = [$(ECO2_PENDING_RUNS)]; json.dump(d, open(sys.argv[2], "w"), indent=1)' \
	  $(ECO2_RECORD_DIR)/old.json $(ECO2_RECORD_DIR)/old_pending.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"] = [$(ECO2_PENDING_RUNS)]; json.dump(d, open(sys.argv[2], "w"), indent=1)' \
	  $(ECO2_DESIGN) $(ECO2_RECORD_DIR)/new_pending.json
	for run in old old_pending new_pending; do \
	  sed -e "s#^design = .*#design = \"$(ECO2_RECORD_DIR)/$$run.json\"#" $(ECO2_SIGNOFF_CONFIG) > $(ECO2_RECORD_DIR)/$$run.toml; \
	  signoff run $(ECO2_RECORD_DIR)/$$run.toml --only bench --out $(BUILD)/signoff/eco2-bench-$$run -j 4 > $(ECO2_RECORD_DIR)/$$run.log 2>&1; \
	  grep -q '^SIGNOFF' $(ECO2_RECORD_DIR)/$$run.log || { echo "bench run $$run did not end"; tail $(ECO2_RECORD_DIR)/$$run.log; exit 1; }; \
	  echo "$$run: $$(grep -h '^\(PASS\|FAIL\) *bench' $(ECO2_RECORD_DIR)/$$run.log)"; \
	done
