SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
MOVES ?= 16

.PHONY: all ci signoff
all: place

# ECO 3 starts from release 2.1's sources and release 2.2's layout, so it comes after both.
include $(filter-out eco/eco3.mk,$(wildcard eco/*.mk))
include $(wildcard grade/*.mk)
include $(wildcard lowpower/*.mk)
include $(wildcard respin/*.mk)
include eco/eco3.mk
# ECO 3's metal-only stages on release 2.2's database stay outside the build: release 2.3 is a new layout.
include $(filter-out tools/pnr_eco3.mk,$(wildcard tools/*.mk))
include $(wildcard flow/*.mk)

# CONTINUOUS INTEGRATION
# Bench and flow side by side. The released RTL and benches of releases 1.0 to 2.0 are frozen, so their
# lanes check the lock and the design file, and their bench, coverage and mutants run in make signoff.
# Release 2.1's sources, which release 2.2 shares, are the base of ECO 3: its bench and coverage run here,
# and release 2.3's bench, coverage and mutants.
SIGNOFF_CONFIG := signoff/defrag.toml
ECO_SIGNOFF_CONFIG := signoff/defrag_eco1.toml
ECO2_SIGNOFF_CONFIG := signoff/defrag_eco2.toml
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_BASE_CHECKS ?= lock,design,bench,coverage
CI_FROZEN_CHECKS ?= lock,design

.PHONY: ci ci-function ci-eco-function ci-eco2-function ci-flow ci-grade-function ci-grade-flow ci-lowpower-function \
  ci-lowpower-flow ci-respin-flow ci-eco3-function ci-eco3-flow

# Releases 2.1 and 2.2 share one netlist, which is made before the lanes start.
ci:
	$(MAKE) --no-print-directory lowpower-synth THREADS=$(THREADS)
	$(MAKE) --no-print-directory -j10 ci-function ci-eco-function ci-eco2-function ci-flow ci-grade-function ci-grade-flow \
	  ci-lowpower-function ci-lowpower-flow ci-respin-flow ci-eco3-function ci-eco3-flow

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FROZEN_CHECKS) --out $(BUILD)/signoff/ci-function -j 2

# The patched copy of ECO 1 is judged beside release 1.0.
ci-eco-function: $(ECO_DESIGN)
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(CI_FROZEN_CHECKS) --out $(BUILD)/signoff/ci-eco-function -j 2

# The patched copy of ECO 2 is judged beside releases 1.0 and 1.1.
ci-eco2-function: $(ECO2_DESIGN)
	signoff run $(ECO2_SIGNOFF_CONFIG) --only $(CI_FROZEN_CHECKS) --out $(BUILD)/signoff/ci-eco2-function -j 2

# The 1.2 GHz grade's design file runs at 0.833 ns beside the released ones.
ci-grade-function: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --only $(CI_FROZEN_CHECKS) --out $(BUILD)/signoff/ci-grade-function -j 2

# The patched copy of ECO 3 runs the whole bench, coverage and mutants at 0.833 ns.
ci-eco3-function: $(ECO3_DESIGN)
	signoff run $(ECO3_SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-eco3-function -j 8

ci-grade-flow: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory grade-place-gpl THREADS=$(THREADS)
	$(MAKE) --no-print-directory check-floorplan $(GRADE_VARS)
	$(MAKE) --no-print-directory grade-equivalence THREADS=$(THREADS)
	signoff run $(GRADE_CONFIG) --early $(GRADE_DIR)/pnr/8_scan_stitch.def --out $(BUILD)/signoff/ci-grade-early -j $(THREADS)

# Release 2.1's bench runs at 0.833 ns too, and its flow goes through global placement with its spares.
ci-lowpower-function: $(LP_DESIGN)
	signoff run $(LP_CONFIG) --only $(CI_BASE_CHECKS) --out $(BUILD)/signoff/ci-lowpower-function -j 4

ci-lowpower-flow: $(LP_DESIGN)
	$(MAKE) --no-print-directory lowpower-place-gpl THREADS=$(THREADS)
	$(MAKE) --no-print-directory check-floorplan $(LP_VARS)
	$(MAKE) --no-print-directory lowpower-equivalence THREADS=$(THREADS)
	signoff run $(LP_CONFIG) --early $(LP_DIR)/pnr/8_scan_stitch.def --out $(BUILD)/signoff/ci-lowpower-early -j $(THREADS)

# Release 2.2 shares release 2.1's netlist and bench, so only its own flow goes through global placement.
ci-respin-flow: $(LP_DESIGN)
	$(MAKE) --no-print-directory respin-place-gpl THREADS=$(THREADS)
	$(MAKE) --no-print-directory check-floorplan $(RS_VARS)
	$(MAKE) --no-print-directory respin-equivalence THREADS=$(THREADS)
	signoff run $(RS_CONFIG) --early $(RS_DIR)/pnr/8_scan_stitch.def --out $(BUILD)/signoff/ci-respin-early -j $(THREADS)

# Release 2.3's patched copy is laid out anew, so its flow goes through global placement too.
ci-eco3-flow: $(ECO3_DESIGN)
	$(MAKE) --no-print-directory eco3-place-gpl THREADS=$(THREADS)
	$(MAKE) --no-print-directory check-floorplan $(ECO3_VARS)
	$(MAKE) --no-print-directory eco3-equivalence THREADS=$(THREADS)
	signoff run $(ECO3_SIGNOFF_CONFIG) --early $(ECO3_DIR)/pnr/8_scan_stitch.def --out $(BUILD)/signoff/ci-eco3-early -j $(THREADS)

ci-flow:
	$(MAKE) --no-print-directory place-gpl THREADS=$(THREADS)
	$(MAKE) --no-print-directory check-floorplan THREADS=$(THREADS)
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(BUILD)/pnr/8_scan_stitch.v THREADS=$(THREADS)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/pnr/8_scan_stitch.def --out $(BUILD)/signoff/ci-early -j $(THREADS)

# SIGN-OFF
# Clean rebuild, sign-off and own checks of every release. Releases 1.0 to 1.2 form one chain, since the
# two ECOs start from release 1.0's routed database, while releases 2.0 to 2.3 each start from
# synthesis. The sources of every release and the netlist that 2.1 and 2.2 share are made first, and the
# five chains then run side by side at the pinned thread count. A chain goes on past a failing step, so
# that every release is checked, and the run ends with an error if any step failed.
SIGNOFF_CHAINS = signoff-1.0 signoff-2.0 signoff-2.1 signoff-2.2 signoff-2.3
SIGNOFF_DEFS = $(BUILD)/pnr/final/defrag.def $(ECO_DIR)/pnr/final/defrag.def $(ECO2_DIR)/pnr/final/defrag.def \
  $(GRADE_DIR)/pnr/final/defrag.def $(LP_DIR)/pnr/final/defrag.def $(RS_DIR)/pnr/final/defrag.def \
  $(ECO3_DIR)/pnr/final/defrag.def
SIGNOFF_REPORTS = defrag defrag_eco1 defrag_eco2 defrag_1200 defrag_1200_lp defrag_1200_lp_respin defrag_1200_eco3
SUB_MAKE = $(MAKE) --no-print-directory
# Four sign-off runs at once took the machine's 47 GB, so each chain signs off under one of two locks.
SIGNOFF_SLOT = flock $(BUILD)/.signoff_slot_$(1)

.PHONY: signoff signoff-prerequisites signoff-summary $(SIGNOFF_CHAINS) signoff-run own-checks
signoff:
	@mkdir -p $(BUILD)
	rm -f $(call LAYOUT_MARK,1.2) $(call LAYOUT_MARK,2.0) $(call LAYOUT_MARK,2.1) $(call LAYOUT_MARK,2.2)
	$(SUB_MAKE) signoff-prerequisites THREADS=$(THREADS)
	@status=0; $(SUB_MAKE) -k -j$(words $(SIGNOFF_CHAINS)) $(SIGNOFF_CHAINS) THREADS=$(THREADS) || status=1; \
	  $(SUB_MAKE) signoff-summary; exit $$status

signoff-prerequisites: $(LP_DESIGN)
	$(SUB_MAKE) lowpower-synth THREADS=$(THREADS)

signoff-summary:
	@md5sum $(SIGNOFF_DEFS) || true
	@for name in $(SIGNOFF_REPORTS); do \
	  python3 -c 'import json, sys; print(sys.argv[1] + ": SIGNOFF " + json.load(open(sys.argv[2]))["verdict"])' \
	    $$name $(BUILD)/signoff/$$name/report.json 2>/dev/null || echo "$$name: no sign-off report"; done

# Each release's frozen check starts from its predecessor's routed DEF, built in another chain, so a chain
# marks its layouts done (whatever their outcome) and the next release's sign-off waits for that mark.
LAYOUT_MARK = $(BUILD)/.layouts_done_$(1)
WAIT_FOR_LAYOUT = while [ ! -e $(call LAYOUT_MARK,$(1)) ]; do sleep 20; done

signoff-1.0:
	@status=0; \
	  $(SUB_MAKE) final views THREADS=$(THREADS) || status=1; md5sum $(BUILD)/pnr/final/defrag.def || status=1; \
	  $(SUB_MAKE) eco-views THREADS=$(THREADS) || status=1; md5sum $(ECO_DIR)/pnr/final/defrag.def || status=1; \
	  $(SUB_MAKE) eco2-views THREADS=$(THREADS) || status=1; md5sum $(ECO2_DIR)/pnr/final/defrag.def || status=1; \
	  touch $(call LAYOUT_MARK,1.2); \
	  $(call SIGNOFF_SLOT,a) $(SUB_MAKE) signoff-run || status=1; $(SUB_MAKE) own-checks || status=1; \
	  $(call SIGNOFF_SLOT,a) $(SUB_MAKE) eco-signoff-run || status=1; $(SUB_MAKE) eco-own-checks || status=1; \
	  $(call SIGNOFF_SLOT,a) $(SUB_MAKE) eco2-signoff-run || status=1; $(SUB_MAKE) eco2-own-checks || status=1; \
	  exit $$status

# Release 2.0's model check fails as listed in signoff/pending, so it comes last in its chain.
signoff-2.0:
	@status=0; \
	  $(SUB_MAKE) grade-views THREADS=$(THREADS) || status=1; md5sum $(GRADE_DIR)/pnr/final/defrag.def || status=1; \
	  touch $(call LAYOUT_MARK,2.0); $(call WAIT_FOR_LAYOUT,1.2); \
	  $(call SIGNOFF_SLOT,b) $(SUB_MAKE) grade-signoff-run || status=1; $(SUB_MAKE) grade-checks || status=1; \
	  $(SUB_MAKE) grade-model-check || status=1; \
	  exit $$status

signoff-2.1:
	@status=0; \
	  $(SUB_MAKE) lowpower-views THREADS=$(THREADS) || status=1; md5sum $(LP_DIR)/pnr/final/defrag.def || status=1; \
	  touch $(call LAYOUT_MARK,2.1); $(call WAIT_FOR_LAYOUT,2.0); \
	  $(call SIGNOFF_SLOT,a) $(SUB_MAKE) lowpower-signoff-run || status=1; $(SUB_MAKE) lowpower-own-checks || status=1; \
	  exit $$status

signoff-2.2:
	@status=0; \
	  $(SUB_MAKE) respin-views THREADS=$(THREADS) || status=1; md5sum $(RS_DIR)/pnr/final/defrag.def || status=1; \
	  touch $(call LAYOUT_MARK,2.2); $(call WAIT_FOR_LAYOUT,2.1); \
	  $(call SIGNOFF_SLOT,b) $(SUB_MAKE) respin-signoff-run || status=1; $(SUB_MAKE) respin-own-checks || status=1; \
	  exit $$status

signoff-2.3:
	@status=0; \
	  $(SUB_MAKE) eco3-views THREADS=$(THREADS) || status=1; md5sum $(ECO3_DIR)/pnr/final/defrag.def || status=1; \
	  $(call WAIT_FOR_LAYOUT,2.2); \
	  $(call SIGNOFF_SLOT,a) $(SUB_MAKE) eco3-signoff-run || status=1; $(SUB_MAKE) eco3-own-checks || status=1; \
	  exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)

own-checks:
	$(MAKE) --no-print-directory scan-sim scan-sim-case xcheck xcheck-case targets targets-case check-pins check-pins-case check-pins-doc views-check views-check-case model-check-case THREADS=$(THREADS)
