# ============================================================================
# Makefile    Build, check and sign off romblon_psf
# ============================================================================

SHELL   := /bin/bash
DESIGN  := romblon_psf
CONFIG  := signoff/$(DESIGN).toml
SIGNOFF := signoff run $(CONFIG)
JOBS    ?= 6

include flow/flow.mk
include flow/route.mk

.PHONY: all ci function early own-checks rate-switch four-state boundaries boundaries-cases scan-shift scan-capture clock-latency slvt-share \
  hold-cells leakage floorplan-check-final scan-cases spare-places rate-switch-netlist signoff signoff-run release clean

all: place

# ============================================================================
# Function
# ============================================================================

# The bench, its stand-in checks, line and branch coverage and the mutants,
# from the sources alone. Coverage is part of CI from RTL freeze on.
function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

# ============================================================================
# Placement checks
# ============================================================================

early: $(FLOW_BUILD)/3_place.odb
	$(SIGNOFF) --early $(FLOW_BUILD)/3_place.odb -j $(JOBS) --out build/signoff/early

own-checks: rate-switch four-state boundaries-cases

rate-switch:
	scripts/rate_switch.sh

four-state:
	scripts/four_state.sh

# The smallest legal block at the ports for BOUNDARIES 1, 2 and 3, then the
# same run on a copy of the RTL with a wrong KMIN, which must fail
boundaries:
	scripts/boundaries.sh

BOUNDARIES_CASE = tests/cases/kmin_boundaries_fault.patch
BOUNDARIES_CASE_OUT = build/checks/boundaries_case

boundaries-cases: boundaries
	rm -rf $(BOUNDARIES_CASE_OUT) && mkdir -p $(BOUNDARIES_CASE_OUT)
	cp -r rtl $(BOUNDARIES_CASE_OUT)/rtl
	patch -p1 -d $(BOUNDARIES_CASE_OUT) < $(BOUNDARIES_CASE)
	if scripts/boundaries.sh $(BOUNDARIES_CASE_OUT)/rtl $(BOUNDARIES_CASE_OUT)/run > $(BOUNDARIES_CASE_OUT)/run.log 2>&1; then \
	  echo "BOUNDARIES CASE FAIL: $(BOUNDARIES_CASE) passed"; exit 1; fi
	grep -q '^BOUNDARIES FAIL: runs failed for BOUNDARIES = ' $(BOUNDARIES_CASE_OUT)/run.log \
	  || { tail -5 $(BOUNDARIES_CASE_OUT)/run.log; echo "BOUNDARIES CASE FAIL: no verdict line"; exit 1; }
	grep '^BOUNDARIES FAIL' $(BOUNDARIES_CASE_OUT)/run.log
	echo "BOUNDARIES CASE PASS: $(BOUNDARIES_CASE) fails the check"

# ============================================================================
# Continuous integration
# ============================================================================

# Seven steps, each one TAP test of tests/ci/ that runs one of the targets
# function, place, early, floorplan-check, rate-switch, four-state and
# boundaries-cases. prove runs all seven even when one fails, prints each step's output and closes on
# its count of passed and failed steps.
ci:
	prove -v --timer --exec bash tests/ci/*.t

# ============================================================================
# Own checks on the routed database
# ============================================================================

FINAL_DB ?= $(FLOW_BUILD)/7_eco.odb

scan-shift: $(FINAL_DB)
	scripts/scan_shift.sh $(FINAL_DB)

scan-capture: $(FINAL_DB)
	scripts/scan_capture.sh $(FINAL_DB)

clock-latency: $(FINAL_DB)
	CLOCK_DB=$(FINAL_DB) CLOCK_THREADS=$(FLOW_CORES) $(OPENROAD_RUN) scripts/clock_latency.tcl

slvt-share: $(FINAL_DB)
	SLVT_DB=$(FINAL_DB) $(OPENROAD_RUN) scripts/slvt_share.tcl

hold-cells: $(FINAL_DB)
	HOLD_DB=$(FINAL_DB) $(OPENROAD_RUN) scripts/hold_cells.tcl

leakage: $(FINAL_DB)
	LEAKAGE_DB=$(FINAL_DB) $(OPENROAD_RUN) scripts/leakage.tcl

# Bad inputs of the scan simulations: each edit must make its check fail.
# The shift cases run on the placed database, the capture cases on the
# routed one.
SCAN_CASE_DB  ?= $(FLOW_BUILD)/3_place.odb
SCAN_CASE_OUT  = build/checks/scan_cases

scan-cases: $(SCAN_CASE_DB) $(FINAL_DB)
	mkdir -p $(SCAN_CASE_OUT)
	for name in scan_chain_bypass scan_chain_data scan_lockup_clock scan_lockup_missing; do \
	  SCAN_SHIFT_OUT=$(SCAN_CASE_OUT)/$$name scripts/scan_shift.sh $(SCAN_CASE_DB) tests/cases/$$name.tcl \
	    > $(SCAN_CASE_OUT)/$$name.log 2>&1; \
	  grep -q '^SCAN SHIFT FAIL: [0-9]* failures in ' $(SCAN_CASE_OUT)/$$name.log \
	    || { echo "$$name not caught"; exit 1; }; \
	  echo "$$name caught"; \
	done
	SCAN_SHIFT_OUT=$(SCAN_CASE_OUT)/scan_lockup_skew scripts/scan_shift.sh $(SCAN_CASE_DB) \
	  tests/cases/scan_lockup_skew.tcl > $(SCAN_CASE_OUT)/scan_lockup_skew.log 2>&1; \
	grep -q '^SCAN SHIFT FAIL: [0-9]* clock roots delayed in the netlist' $(SCAN_CASE_OUT)/scan_lockup_skew.log \
	  || { echo "scan_lockup_skew not caught"; exit 1; }
	echo "scan_lockup_skew caught"
	for name in scan_capture_clock scan_capture_enable scan_capture_enable_ungated; do \
	  SCAN_CAPTURE_OUT=$(SCAN_CASE_OUT)/$$name scripts/scan_capture.sh $(FINAL_DB) tests/cases/$$name.tcl \
	    > $(SCAN_CASE_OUT)/$$name.log 2>&1; \
	  grep -q '^SCAN CAPTURE FAIL: [0-9]* mismatches' $(SCAN_CASE_OUT)/$$name.log \
	    || { echo "$$name not caught"; exit 1; }; \
	  echo "$$name caught"; \
	done

# The spare groups and their places for the integration notes
SPARE_RUN ?=
spare-places: $(FINAL_DB)
	SPARE_DB=$(FINAL_DB) SPARE_RUN=$(SPARE_RUN) $(OPENROAD_RUN) scripts/spare_places.tcl

# The floorplan and scan rules again on the routed database, whose chains
# were stitched after the tree
floorplan-check-final: $(FINAL_DB)
	PLACED_DB=$(FINAL_DB) $(OPENROAD_RUN) scripts/check_floorplan.tcl

# The rate switch on the routed netlist, without delays
FINAL_NETLIST ?= $(FLOW_BUILD)/7_eco.v

rate-switch-netlist: $(FINAL_NETLIST)
	RATE_SWITCH_JOBS=$(JOBS) scripts/rate_switch.sh --netlist $(FINAL_NETLIST)

# ============================================================================
# Sign-off
# ============================================================================

# The full sign-off run on the database after the timing ECO and every own check,
# side by side, SIGNOFF_PARALLEL at a time, longest first. Each one runs
# even when another fails, and the target fails if any did.
# RECORD=--record renews runs/signoff.csv, the figures that sign-off's
# record check holds later runs to. RELEASE=--release adds the release bars
# (make release).
SIGNOFF_OWN = rate-switch-netlist views-check own-checks scan-shift scan-capture \
  floorplan-check floorplan-check-final clock-latency slvt-share hold-cells leakage
SIGNOFF_PARALLEL ?= 4
RECORD ?=
RELEASE ?=

signoff: $(FLOW_BUILD)/7_eco.gds $(FLOW_BUILD)/7_eco.png views
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) --output-sync=target \
	  signoff-run $(SIGNOFF_OWN) \
	  || { echo "SIGNOFF TARGET FAILED: see the errors above"; exit 1; }

signoff-run:
	$(SIGNOFF) -j $(JOBS) $(RECORD) $(RELEASE) --out build/signoff/$(DESIGN)

release:
	$(MAKE) --no-print-directory signoff RELEASE=--release

clean:
	rm -rf build/$(DESIGN) build/signoff build/checks
