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
	@md5sum $(ECO_PATCH) $(ECO_BASE_FILES) eco/eco.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DESIGN): $(ECO_DIR)/src.md5
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	sed -e 's#"\(rtl\|tb\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json > $@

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
