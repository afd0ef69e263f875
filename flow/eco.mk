# ============================================================================
# eco.mk    Functional ECO of release 1.1 on the 1.0 database
# ============================================================================

# Release 1.0 is built as before in FLOW_BUILD. The ECO's RTL and bench are
# patched copies in ECO_SOURCE, and its synthesis, layout and views go to
# ECO_BUILD, where the stage rules of the 1.0 flow run again with FLOW_BUILD
# set to it.
ECO_PATCHES  = eco/irq_status_rtl.patch eco/irq_status_bench.patch
ECO_SOURCE   = build/eco_source
ECO_BUILD    = build/romblon_psf_1_1
ECO_RTL      = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(FLOW_RTL))
ECO_CONFIG   = signoff/romblon_psf_1_1.toml
ECO_STAGE    = 8_eco

.PHONY: eco-source eco-synth eco-layout eco-views eco-views-update eco-signoff eco-signoff-run eco-frozen \
  eco-own-checks eco-function

# ============================================================================
# Patched sources
# ============================================================================

ECO_SOURCE_INPUTS = $(ECO_PATCHES) $(FLOW_RTL) $(sort $(wildcard tb/*))

eco-source:
	$(call flow_stage,$(ECO_SOURCE)/applied,$(ECO_SOURCE_INPUTS),\
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r rtl tb $(ECO_SOURCE)/ && \
	  for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	  done && echo $(ECO_PATCHES) > $(ECO_SOURCE)/applied)

# Lock, design and bench of release 1.1, from the sources alone. Coverage
# and mutants of 1.1 run in make signoff.
eco-function: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/eco_function

# ============================================================================
# Synthesis and layout
# ============================================================================

# Synthesis of the patched RTL with the settings of 1.0
eco-synth: eco-source
	@$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) FLOW_RTL='$(ECO_RTL)' synth

# The ECO stage reads the 1.0 database, so that is built first
eco-layout: eco-synth $(FLOW_BUILD)/7_eco.odb
	@$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) FLOW_RTL='$(ECO_RTL)' \
	  ECO_START_BUILD=$(FLOW_BUILD) $(ECO_BUILD)/$(ECO_STAGE).gds $(ECO_BUILD)/$(ECO_STAGE).png

ECO_START_BUILD ?= $(FLOW_BUILD)
ECO_STAGE_INPUTS = $(FLOW_BUILD)/eco_registers.txt $(ECO_START_BUILD)/7_eco.odb $(ECO_START_BUILD)/7_eco.spef \
  $(ECO_START_BUILD)/1_synth.v $(FLOW_BUILD)/1_synth.v flow/$(ECO_STAGE).tcl \
  $(ROUTE_COMMON) flow/settings_eco.tcl flow/extract.tcl

$(FLOW_BUILD)/$(ECO_STAGE).odb: $(FLOW_BUILD)/eco_registers.txt flow-stamp-force
	$(call flow_stage,$@,$(ECO_STAGE_INPUTS),\
	  ECO_START_BUILD=$(ECO_START_BUILD) /usr/bin/time -f '$(ECO_STAGE) %e s %M kB' \
	  $(OPENROAD_RUN) flow/$(ECO_STAGE).tcl > $(FLOW_BUILD)/logs/$(ECO_STAGE).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/$(ECO_STAGE).log; exit 1; }; \
	  tail -1 $(FLOW_BUILD)/logs/$(ECO_STAGE).log,\
	  $(ROUTE_LIMITS))

$(FLOW_BUILD)/$(ECO_STAGE).spef: $(FLOW_BUILD)/$(ECO_STAGE).odb

$(FLOW_BUILD)/$(ECO_STAGE).gds: $(FLOW_BUILD)/$(ECO_STAGE).odb flow-stamp-force
	$(call gds_stream,$(ECO_STAGE))

$(FLOW_BUILD)/$(ECO_STAGE).png: $(FLOW_BUILD)/$(ECO_STAGE).odb flow-stamp-force
	$(call flow_stage,$@,$(FLOW_BUILD)/$(ECO_STAGE).def $(FLOW_BUILD)/eco_cells.txt flow/eco_image.py,\
	  klayout -zz -r flow/eco_image.py -rd def_file=$(FLOW_BUILD)/$(ECO_STAGE).def \
	  -rd lef_files=$(IMAGE_LEFS) -rd image=$@ -rd width=1600 \
	  -rd marked=$(FLOW_BUILD)/eco_cells.txt)

# Registers whose next state differs between the two syntheses
$(FLOW_BUILD)/eco_registers.txt: flow-stamp-force
	$(call flow_stage,$@,$(ECO_START_BUILD)/1_synth.v $(FLOW_BUILD)/1_synth.v flow/eco_registers.tcl flow/settings.tcl,\
	  ECO_START_BUILD=$(ECO_START_BUILD) tclsh flow/eco_registers.tcl > $(FLOW_BUILD)/logs/eco_registers.log 2>&1 \
	  || { tail -5 $(FLOW_BUILD)/logs/eco_registers.log; exit 1; }; tail -1 $(FLOW_BUILD)/logs/eco_registers.log)

# The frozen table of the ECO's sign-off, written into signoff/ to be
# committed, from the ECO stage's list of removed cells
eco-frozen: $(ECO_BUILD)/eco_cells.txt
	tclsh flow/eco_frozen.tcl $(ECO_BUILD)/eco_cells.txt signoff/romblon_psf_1_1.frozen.toml

# ============================================================================
# Views and own checks of release 1.1
# ============================================================================

# Sub-makes on the ECO's build folder. Each names the 1.0 folder as the
# ECO's start, so that the ECO stage's inputs stay the same.
ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) FLOW_RTL='$(ECO_RTL)' \
  ECO_START_BUILD=$(FLOW_BUILD) VIEWS_STAGE=$(ECO_STAGE)
ECO_CHECKS = $(CURDIR)/build/checks_1_1

eco-views: eco-layout
	@$(ECO_MAKE) views

eco-views-update: eco-views
	@$(ECO_MAKE) VIEWS_SOURCE=views/1.1 views-update

eco-build: eco-views

ECO_OWN = eco-rate-switch-netlist eco-views-check eco-scan-shift eco-scan-capture \
  eco-floorplan-check eco-clock-latency eco-slvt-share

.PHONY: eco-build $(ECO_OWN)

eco-rate-switch-netlist:
	@$(ECO_MAKE) FINAL_NETLIST=$(ECO_BUILD)/$(ECO_STAGE).v \
	  RATE_SWITCH_OUT=$(ECO_CHECKS)/rate_switch_netlist rate-switch-netlist

eco-views-check:
	@$(ECO_MAKE) views-check

eco-scan-shift:
	@$(ECO_MAKE) FINAL_DB=$(ECO_BUILD)/$(ECO_STAGE).odb SCAN_SHIFT_OUT=$(ECO_CHECKS)/scan_shift scan-shift

eco-scan-capture:
	@$(ECO_MAKE) FINAL_DB=$(ECO_BUILD)/$(ECO_STAGE).odb SCAN_CAPTURE_OUT=$(ECO_CHECKS)/scan_capture \
	  scan-capture

# The floorplan of 1.0 with the ECO's placement
eco-floorplan-check:
	FLOORPLAN_DB=$(FLOW_BUILD)/2_4_power.odb PLACED_DB=$(ECO_BUILD)/$(ECO_STAGE).odb \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl

eco-clock-latency:
	@$(ECO_MAKE) FINAL_DB=$(ECO_BUILD)/$(ECO_STAGE).odb clock-latency

eco-slvt-share:
	@$(ECO_MAKE) FINAL_DB=$(ECO_BUILD)/$(ECO_STAGE).odb slvt-share

# ============================================================================
# Sign-off of release 1.1
# ============================================================================

$(ECO_OWN) eco-signoff-run: eco-build

eco-signoff:
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) --output-sync=target \
	  eco-signoff-run $(ECO_OWN) || { echo "SIGNOFF TARGET FAILED (release 1.1): see the errors above"; exit 1; }

eco-signoff-run:
	signoff run $(ECO_CONFIG) -j $(JOBS) $(RECORD) $(RELEASE) --out build/signoff/romblon_psf_1_1
