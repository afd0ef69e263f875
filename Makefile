# ============================================================================
# Makefile    Build, check and sign off romblon_psf
# ============================================================================

SHELL   := /bin/bash
DESIGN  := romblon_psf
CONFIG  := signoff/$(DESIGN).toml
SIGNOFF := signoff run $(CONFIG)
JOBS    ?= 6

include flow/flow.mk

.PHONY: all ci function early own-checks scan-shift slvt-share signoff clean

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

own-checks:
	scripts/rate_switch.sh
	scripts/four_state.sh

# ============================================================================
# Continuous integration
# ============================================================================

ci: function place early floorplan-check own-checks

# ============================================================================
# Own checks on the routed database
# ============================================================================

FINAL_DB ?= $(FLOW_BUILD)/6_final.odb

scan-shift: $(FINAL_DB)
	scripts/scan_shift.sh $(FINAL_DB)

slvt-share: $(FINAL_DB)
	SLVT_DB=$(FINAL_DB) $(OPENROAD_RUN) scripts/slvt_share.tcl

# ============================================================================
# Sign-off
# ============================================================================

signoff: place
	$(SIGNOFF) -j $(JOBS)

clean:
	rm -rf build/$(DESIGN) build/signoff build/checks
