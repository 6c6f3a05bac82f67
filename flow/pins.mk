# PIN TABLE AND ABSTRACT AGAINST THE ROUTED LAYOUT

PINS_LEF ?= $(PNR_DIR)/views/defrag.lef
PINS_DEF ?= $(PNR_DIR)/final/defrag.def
PINS_DOC ?= doc/pins.rst
PINS_DIR = $(BUILD)/checks/pins
PINS_CASE_DIR = $(BUILD)/checks/pins-case
PINS_TABLE = python3 flow/pin_table.py
PINS_CASE_MOVE = core_clk
PINS_CASE_RENAME = tclk

.PHONY: pins-doc check-pins-doc check-pins check-pins-case

# The views are named in the recipes only. As prerequisites their rules would rebuild the layout.
define pins_need
	@test -s $(1) || { echo "$(1) is missing, run make $(2) first"; exit 1; }
endef

pins-doc:
	$(call pins_need,$(PINS_LEF),views)
	$(PINS_TABLE) doc --lef $(PINS_LEF) --output $(PINS_DOC)

check-pins-doc:
	$(call pins_need,$(PINS_LEF),views)
	@mkdir -p $(PINS_DIR)
	$(PINS_TABLE) doc --lef $(PINS_LEF) --output $(PINS_DIR)/pins.rst
	@diff -u $(PINS_DOC) $(PINS_DIR)/pins.rst || { echo "$(PINS_DOC) is not the table of $(PINS_LEF), run make pins-doc"; exit 1; }
	@echo "$(PINS_DOC) is up to date with $(PINS_LEF)"

check-pins:
	$(call pins_need,$(PINS_LEF),views)
	$(call pins_need,$(PINS_DEF),final)
	@mkdir -p $(PINS_DIR)
	set -o pipefail; $(PINS_TABLE) check --lef $(PINS_LEF) --def $(PINS_DEF) 2>&1 | tee $(PINS_DIR)/check.log

# A copy of the abstract with one pin moved, one renamed and a taller outline must give exactly four differences.
check-pins-case:
	$(call pins_need,$(PINS_LEF),views)
	$(call pins_need,$(PINS_DEF),final)
	@mkdir -p $(PINS_CASE_DIR)
	python3 tests/cases/pins_bad_abstract.py --lef $(PINS_LEF) --output $(PINS_CASE_DIR)/defrag.lef \
	  --move $(PINS_CASE_MOVE) --rename $(PINS_CASE_RENAME) --new-name $(PINS_CASE_RENAME)_spare
	@if $(PINS_TABLE) check --lef $(PINS_CASE_DIR)/defrag.lef --def $(PINS_DEF) > $(PINS_CASE_DIR)/check.log 2>&1; then \
	    cat $(PINS_CASE_DIR)/check.log; echo "check-pins passed the edited abstract"; exit 1; fi
	@grep -E '^DIFFERENCE|differ in' $(PINS_CASE_DIR)/check.log || { cat $(PINS_CASE_DIR)/check.log; exit 1; }
	@grep -qE '^DIFFERENCE $(PINS_CASE_MOVE): LEF ' $(PINS_CASE_DIR)/check.log \
	  && grep -qx 'DIFFERENCE $(PINS_CASE_RENAME): in the DEF only' $(PINS_CASE_DIR)/check.log \
	  && grep -qx 'DIFFERENCE $(PINS_CASE_RENAME)_spare: in the LEF only' $(PINS_CASE_DIR)/check.log \
	  && grep -qE '^DIFFERENCE LEF SIZE ' $(PINS_CASE_DIR)/check.log \
	  && test "$$(grep -c '^DIFFERENCE' $(PINS_CASE_DIR)/check.log)" -eq 4 \
	  || { echo "check-pins did not report exactly the moved pin, the renamed pin and the size"; exit 1; }
	@echo "check-pins refused the edited abstract, as it should"
