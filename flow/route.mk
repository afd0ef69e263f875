# ============================================================================
# route.mk    Clock trees, routing, final layout, ECO and views
# ============================================================================

.PHONY: cts route final gds eco views

# Development limits of the routers (see settings_route.tcl). They count as stage
# inputs, so a cut-short result is never taken for a full one.
ROUTE_ROUNDS           ?=
DETAIL_ROUTE_LAST_PASS ?=
ROUTE_KEEP_CONGESTION  ?=
export ROUTE_ROUNDS DETAIL_ROUTE_LAST_PASS ROUTE_KEEP_CONGESTION
ROUTE_LIMITS = rounds=$(ROUTE_ROUNDS) last_pass=$(DETAIL_ROUTE_LAST_PASS) keep=$(ROUTE_KEEP_CONGESTION)

ROUTE_COMMON = $(FLOW_COMMON) flow/settings_route.tcl

define route_stage
	$(call flow_stage,$(FLOW_BUILD)/$(1).odb,$(2) flow/$(1).tcl $(ROUTE_COMMON),\
	  /usr/bin/time -f '$(1) %e s %M kB' $(OPENROAD_RUN) flow/$(1).tcl \
	  > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }; \
	  tail -1 $(FLOW_BUILD)/logs/$(1).log,\
	  $(ROUTE_LIMITS))
endef

# ============================================================================
# Clock trees
# ============================================================================

cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_place.odb flow-stamp-force
	$(call flow_stage,$@,$< flow/4_cts.tcl $(FLOW_COMMON) flow/settings_cts.tcl flow/scan_chains.tcl,\
	  /usr/bin/time -f '4_cts %e s %M kB' $(OPENROAD_RUN) flow/4_cts.tcl \
	  > $(FLOW_BUILD)/logs/4_cts.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/4_cts.log; exit 1; }; \
	  tail -1 $(FLOW_BUILD)/logs/4_cts.log)

# ============================================================================
# Routing
# ============================================================================

route: $(FLOW_BUILD)/5_2_detail_route.odb

$(FLOW_BUILD)/5_1_global_route.odb: $(FLOW_BUILD)/4_cts.odb flow-stamp-force
	$(call route_stage,5_1_global_route,$< flow/scan_chains.tcl)

$(FLOW_BUILD)/5_2_detail_route.odb: $(FLOW_BUILD)/5_1_global_route.odb flow-stamp-force
	$(call route_stage,5_2_detail_route,$<)

# ============================================================================
# Final layout
# ============================================================================

final: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.png

# Also writes 6_final.def, .v, .spef and .sdc
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_2_detail_route.odb flow-stamp-force
	$(call route_stage,6_final,$<)

# KLayout finds the LEF files of its technology file relative to the DEF,
# so the technology file is written beside it. The register file has no
# layout of its own and stays an empty cell.
KIT_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LYT = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
comma  := ,

# Arguments: stage
define gds_stream
	$(call flow_stage,$(FLOW_BUILD)/$(1).gds,$(FLOW_BUILD)/$(1).def $(KIT_LYT),\
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_LYT) \
	    --output $(FLOW_BUILD)/$(1).lyt --lef-files $(subst $(comma), ,$(IMAGE_LEFS)) \
	    --reference-dir $(FLOW_BUILD) > $(FLOW_BUILD)/logs/$(1)_gds.log 2>&1 && \
	  GDS_ALLOW_EMPTY='fakeregfile_128x64' /usr/bin/time -f '$(1).gds %e s %M kB' \
	  klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FLOW_BUILD)/$(1).def \
	    -rd in_files='$(KIT_GDS)' -rd seal_file= -rd out_file=$(FLOW_BUILD)/$(1).gds \
	    -rd tech_file=$(FLOW_BUILD)/$(1).lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(FLOW_BUILD)/logs/$(1)_gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/$(1)_gds.log; exit 1; }; \
	  ! grep -q 'ERROR' $(FLOW_BUILD)/logs/$(1)_gds.log \
	  || { grep 'ERROR' $(FLOW_BUILD)/logs/$(1)_gds.log | head; rm -f $(FLOW_BUILD)/$(1).gds; exit 1; }; \
	  tail -1 $(FLOW_BUILD)/logs/$(1)_gds.log)
endef

gds: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb flow-stamp-force
	$(call gds_stream,6_final)

$(FLOW_BUILD)/6_final.png: $(FLOW_BUILD)/6_final.odb flow-stamp-force
	$(call flow_stage,$@,$(FLOW_BUILD)/6_final.def flow/layout_image.py,\
	  klayout -zz -r flow/layout_image.py -rd def_file=$(FLOW_BUILD)/6_final.def \
	  -rd lef_files=$(IMAGE_LEFS) -rd image=$@ -rd width=1600)

# ============================================================================
# ECO on the routed database
# ============================================================================

# Also writes 7_eco.def, .v and .spef. This is the database that is
# signed off.
eco: $(FLOW_BUILD)/7_eco.gds $(FLOW_BUILD)/7_eco.png

$(FLOW_BUILD)/7_eco.odb: $(FLOW_BUILD)/6_final.odb flow-stamp-force
	$(call flow_stage,$@,$< $(FLOW_BUILD)/6_final.spef flow/settings_eco.tcl flow/extract.tcl \
	  flow/7_eco.tcl flow/7_eco.sh $(ROUTE_COMMON),\
	  FLOW_CORES=$(FLOW_CORES) /usr/bin/time -f '7_eco %e s %M kB' sh flow/7_eco.sh \
	  > $(FLOW_BUILD)/logs/7_eco.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/7_eco.log; exit 1; }; \
	  tail -1 $(FLOW_BUILD)/logs/7_eco.log,\
	  $(ROUTE_LIMITS))

$(FLOW_BUILD)/7_eco.gds: $(FLOW_BUILD)/7_eco.odb flow-stamp-force
	$(call gds_stream,7_eco)

# The routed block with its spare cells in red
$(FLOW_BUILD)/7_eco.png: $(FLOW_BUILD)/7_eco.odb flow-stamp-force
	$(call flow_stage,$@,$(FLOW_BUILD)/7_eco.def flow/marked_image.py,\
	  klayout -zz -r flow/marked_image.py -rd def_file=$(FLOW_BUILD)/7_eco.def \
	  -rd lef_files=$(IMAGE_LEFS) -rd image=$@ -rd width=1600 -rd marked='^spare_')

# ============================================================================
# Hand-off views
# ============================================================================

# One OpenROAD session for each mode and corner, because with several
# corners loaded the fast model gets the slow clock-to-output. Each session
# writes the model, its early model (clock-to-output from early timing, for
# read_liberty -min) and the mode's SDC at that corner. VIEWS_STAGE
# picks the routed database, 6_final or 7_eco. The text views (LEF, Liberty
# and SDC) are committed in views/, and sign-off compares them with the
# ones built here.
VIEWS_STAGE   ?= 7_eco
VIEWS_DIR      = $(FLOW_BUILD)/views
VIEWS_SOURCE   = views
VIEW_MODES     = FUNC_HI FUNC_LO SHIFT CAPTURE
VIEW_CORNERS   = slow fast
VIEW_INPUTS    = $(FLOW_BUILD)/$(VIEWS_STAGE).odb $(FLOW_BUILD)/$(VIEWS_STAGE).spef \
  flow/views.tcl flow/settings.tcl flow/load.tcl $(wildcard constraints/*.sdc)
VIEW_MODELS    = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(DESIGN)_$(mode)_$(corner)))
VIEW_TEXT      = $(DESIGN).lef $(addsuffix .lib,$(VIEW_MODELS)) $(addsuffix _early.lib,$(VIEW_MODELS)) \
  $(addsuffix .sdc,$(VIEW_MODELS))

.PHONY: views-update views-check views-check-lef views-check-models views-check-sdc views-check-cases pin-order \
  views-compare views-compare-cases

views: $(VIEWS_DIR)/$(DESIGN).lef $(foreach model,$(VIEW_MODELS),$(VIEWS_DIR)/$(model).lib)

$(FLOW_BUILD)/7_eco.spef: $(FLOW_BUILD)/7_eco.odb
$(FLOW_BUILD)/6_final.spef: $(FLOW_BUILD)/6_final.odb

# Arguments: output, mode, corner
define view_session
	@mkdir -p $(VIEWS_DIR)
	$(call flow_stage,$(1),$(VIEW_INPUTS),\
	  VIEWS_STAGE=$(VIEWS_STAGE) VIEW_MODE=$(2) VIEW_CORNER=$(3) \
	  /usr/bin/time -f 'views $(2) $(3) %e s %M kB' $(OPENROAD_RUN) flow/views.tcl \
	  > $(FLOW_BUILD)/logs/views_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/views_$(2)_$(3).log; exit 1; }; \
	  tail -1 $(FLOW_BUILD)/logs/views_$(2)_$(3).log,\
	  $(VIEWS_STAGE))
endef

# The abstract, netlist and the links to the GDS and SPEF come with the
# first session. The SDC of a mode comes with its model.
$(VIEWS_DIR)/$(DESIGN).lef: $(VIEW_INPUTS) $(FLOW_BUILD)/$(VIEWS_STAGE).gds flow-stamp-force
	$(call view_session,$@,all,slow)

$(VIEWS_DIR)/$(DESIGN)_%_slow.lib: $(VIEW_INPUTS) flow-stamp-force
	$(call view_session,$@,$*,slow)

$(VIEWS_DIR)/$(DESIGN)_%_fast.lib: $(VIEW_INPUTS) flow-stamp-force
	$(call view_session,$@,$*,fast)

# Copies the text views just built into views/, to be committed
views-update: views
	@mkdir -p $(VIEWS_SOURCE)
	cp $(addprefix $(VIEWS_DIR)/,$(VIEW_TEXT)) $(VIEWS_SOURCE)/

# ============================================================================
# View checks
# ============================================================================

VIEWS_CHECK_DIR = $(FLOW_BUILD)/views_check

views-check: views-check-lef views-check-sdc views-check-models

views-check-lef: views
	tclsh scripts/check_views_lef.tcl $(VIEWS_DIR)/$(DESIGN).lef $(FLOW_BUILD)/$(VIEWS_STAGE).def

views-check-sdc: views
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_NETLIST=$(VIEWS_DIR)/$(DESIGN).v VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) \
	  VIEWS_MODES='$(VIEW_MODES)' VIEWS_CORNERS='$(VIEW_CORNERS)' tclsh scripts/check_views_sdc.tcl

views-check-models: views
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_STAGE_DIR=$(FLOW_BUILD) VIEWS_STAGE=$(VIEWS_STAGE) \
	  VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_MODES='$(VIEW_MODES)' VIEWS_CORNERS='$(VIEW_CORNERS)' \
	  VIEWS_THREADS=$(FLOW_CORES) tclsh scripts/check_views_models.tcl

# Bad inputs, each of which its check must fail
views-check-cases: views
	FLOW_BUILD=$(FLOW_BUILD) VIEWS_STAGE=$(VIEWS_STAGE) tests/cases/views_lef_bad.sh
	FLOW_BUILD=$(FLOW_BUILD) tests/cases/views_sdc_bad.sh
	FLOW_BUILD=$(FLOW_BUILD) VIEWS_STAGE=$(VIEWS_STAGE) FLOW_CORES=$(FLOW_CORES) tests/cases/views_model_bad.sh

# Pin order of the interface sheet, from the routed DEF: the full list and
# the page of the interface sheet, written into doc/ to be committed.
# PIN_ORDER_RUN names the run in the text.
PIN_ORDER_RUN ?=
pin-order: $(FLOW_BUILD)/$(VIEWS_STAGE).odb
	@mkdir -p $(VIEWS_DIR)
	PIN_ORDER_RUN=$(PIN_ORDER_RUN) tclsh scripts/pin_order.tcl $(FLOW_BUILD)/$(VIEWS_STAGE).def \
	  > $(VIEWS_DIR)/pin_order.rst
	PIN_ORDER_RUN=$(PIN_ORDER_RUN) tclsh scripts/pin_order.tcl -summary $(FLOW_BUILD)/$(VIEWS_STAGE).def \
	  > $(VIEWS_DIR)/pin_summary.rst
	cp $(VIEWS_DIR)/pin_order.rst $(VIEWS_DIR)/pin_summary.rst doc/

# Liberty views just built against those of the previous release
VIEWS_PREVIOUS ?= views/1.3

views-compare: views
	python3 scripts/compare_views.py $(VIEWS_PREVIOUS) $(VIEWS_DIR) --early --moved scan_in,scan_out
	python3 scripts/compare_views.py $(VIEWS_PREVIOUS) $(VIEWS_DIR) --modes SHIFT,CAPTURE

views-compare-cases:
	tests/cases/compare_views_bad.sh
