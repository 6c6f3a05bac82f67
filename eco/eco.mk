# ECO 1: PATCHED COPY
# The RTL and bench of release 1.0 stay as they are. The patch is applied to a copy under the build
# folder, whose design description names the copy's files.
ECO_NAME := eco1
ECO_DIR := $(BUILD)/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_BASE_FILES := $(wildcard rtl/* tb/*) design.json

.PHONY: eco-src eco-force

$(ECO_DIR)/src.md5: $(ECO_PATCH) $(ECO_BASE_FILES) eco/eco.mk eco-force
	@mkdir -p $(@D)
	@md5sum $(ECO_PATCH) $(ECO_BASE_FILES) eco/eco.mk > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO_DESIGN): $(ECO_DIR)/src.md5
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	sed -e 's#"\(rtl\|tb\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json > $@
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $@ > $(ECO_DIR)/files.f

eco-src: $(ECO_DESIGN)

eco-force:

# SYNTHESIS OF THE PATCHED COPY
# Same script as release 1.0, on the copy's sources in the order of its design description. Its
# constraints add a tighter core clock to the block's own, and stand beside them in a folder of their own,
# since synthesis reads a constraint file's neighbours only.
ECO_SYNTH_DIR := $(ECO_DIR)/syn
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/defrag.synth.v
ECO_SYNTH_SDC := $(ECO_DIR)/constraints/synthesis.sdc
ECO_SOURCES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

.PHONY: eco-synth
eco-synth: $(ECO_DESIGN)
	@mkdir -p $(dir $(ECO_SYNTH_SDC))
	cp flow/constraints/*.sdc $(dir $(ECO_SYNTH_SDC))
	cp flow/eco/synthesis.sdc $(ECO_SYNTH_SDC)
	$(MAKE) --no-print-directory synth ECO_SYNTHESIS=1 SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_SDC=$(ECO_SYNTH_SDC) SYNTH_SOURCES="$(ECO_SOURCES)"

# VIEWS, SIGN-OFF AND OWN CHECKS OF RELEASE 1.1
# Release 1.0's view and check rules run on the ECO's layout. The ECO's final files are named as old,
# so that those rules never try to rebuild them with release 1.0's stages, and the views are therefore
# written afresh each time.
ECO_SIGNOFF_CONFIG ?= signoff/defrag_eco1.toml
ECO_OLD = $(addprefix -o ,$(addprefix $(ECO_DIR)/pnr/final/defrag.,odb def v spef gds))
ECO_CHECKS = PNR_DIR=$(ECO_DIR)/pnr CHECKS_DIR=$(ECO_DIR)/checks PINS_DIR=$(ECO_DIR)/checks/pins \
  PINS_CASE_DIR=$(ECO_DIR)/checks/pins-case THREADS=$(THREADS)

.PHONY: eco-views eco-signoff-run eco-own-checks

eco-views: eco
	rm -rf $(ECO_DIR)/pnr/views
	$(MAKE) --no-print-directory views $(ECO_CHECKS) $(ECO_OLD)

eco-signoff-run:
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS)

eco-own-checks: $(ECO_DESIGN)
	$(MAKE) --no-print-directory scan-sim scan-sim-case $(ECO_CHECKS) \
	  SCAN_NETLIST=$(ECO_DIR)/pnr/final/defrag.v SCAN_CHAIN_LIST=$(ECO_DIR)/pnr/scan_chains.tsv
	$(MAKE) --no-print-directory xcheck xcheck-case $(ECO_CHECKS) XCHECK_FILES=$(ECO_DIR)/files.f
	$(MAKE) --no-print-directory targets targets-case $(ECO_CHECKS) TARGETS_START=$(BUILD)/pnr/6_scan_swap.odb \
	  TARGETS_SIGNOFF=$(BUILD)/signoff/defrag_eco1
	$(MAKE) --no-print-directory check-pins check-pins-case check-pins-doc views-check views-check-case \
	  model-check model-check-case $(ECO_CHECKS) $(ECO_OLD)
	$(MAKE) --no-print-directory check-eco-swept-list check-eco-swept-list-case

# FROZEN EXCEPTIONS
# The sign-off list of swept cells is generated from the sweep report and committed, and the own checks
# hold it to the report of the last build.
ECO_SWEPT_LIST := signoff/defrag_eco1_swept.toml
ECO_SWEPT = python3 flow/eco/swept_list.py --swept $(ECO_DIR)/pnr/reports/eco_swept.tsv \
  --patch $(ECO_DIR)/pnr/patch.json --pattern 'spare_*_flop_*'

.PHONY: eco-swept-list check-eco-swept-list check-eco-swept-list-case
eco-swept-list:
	$(ECO_SWEPT) --output $(ECO_SWEPT_LIST)

check-eco-swept-list:
	@mkdir -p $(ECO_DIR)/checks
	$(ECO_SWEPT) --output $(ECO_DIR)/checks/swept.toml
	@diff -q $(ECO_SWEPT_LIST) $(ECO_DIR)/checks/swept.toml || { echo "$(ECO_SWEPT_LIST) is not the list of the last ECO build, run make eco-swept-list"; exit 1; }
	@echo "$(ECO_SWEPT_LIST) is up to date with the ECO build"

# A copy of the list that lacks one swept cell must be refused.
check-eco-swept-list-case:
	@mkdir -p $(ECO_DIR)/checks
	sed '0,/^  "_/{/^  "_/d}' $(ECO_SWEPT_LIST) > $(ECO_DIR)/checks/swept-case.toml
	@test $$(($$(wc -l < $(ECO_SWEPT_LIST)) - $$(wc -l < $(ECO_DIR)/checks/swept-case.toml))) -eq 1
	@if $(MAKE) --no-print-directory check-eco-swept-list ECO_SWEPT_LIST=$(ECO_DIR)/checks/swept-case.toml > $(ECO_DIR)/checks/swept-case.log 2>&1; then \
	    echo "check-eco-swept-list passed a list without a swept cell"; exit 1; fi
	@echo "check-eco-swept-list refused the list without a swept cell, as it should"
