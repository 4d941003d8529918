# ============================================================================
# core.mk
# Top-level stages from synthesis to the final layout
# ============================================================================

CORE      := $(BUILD)/spmv_core
CORE_ORFS := $(CORE)/orfs/results/asap7/spmv_core/base

# Revision B is placed and routed from the same netlist on an outline with
# the router's strip taken off the east edge, in a build folder of its own.
REVISION ?= a
ifeq ($(REVISION),a)
CORE_PNR     := $(BUILD)/spmv_core_pnr
CORE_SIGNOFF := spmv_core
else ifeq ($(REVISION),b)
CORE_PNR     := $(BUILD)/spmv_core_revb_pnr
CORE_SIGNOFF := spmv_core_revb
else
$(error REVISION is a or b, not $(REVISION))
endif

# Same list as flow/synth/spmv_core.mk, which ORFS reads
CORE_RTL := $(wildcard rtl/pkg/*.sv rtl/lib/*.sv rtl/fp/*.sv rtl/lane/*.sv rtl/top/*.sv) \
            $(if $(SPMV_STUB),$(SPMV_STUB)/spmv_lane.sv $(SPMV_STUB)/spmv_core.sv)

CORE_NETLIST ?= $(CORE)/1_synth.v
CORE_SDC     ?= flow/sdc/spmv_core.func.sdc

# The top is built on the routed lane's views. CORE_LANE_VIEWS=budget times
# it against the lane's port budgets instead (core_lane_model.tcl), with the
# abstract taken from the lane's power grid database, so the top can be
# placed before the lane is routed. Views written before the lane has a
# clock tree would carry the unbuffered root-gate net as a 6.5 ns clock
# path, which shows every lane output with false slack.
CORE_LANE_VIEWS ?= lane
ifeq ($(CORE_LANE_VIEWS),lane)
CORE_LANE_LEF  := $(LANE)/views/spmv_lane.lef
CORE_LANE_LIB  := $(LANE)/views/spmv_lane_SS.lib
CORE_LANE_TYP  := $(LANE)/views/spmv_lane_TT.lib
CORE_LANE_FAST := $(LANE)/views/spmv_lane_FF.lib
CORE_LANE_GDS  := $(LANE)/6_final.gds
CORE_LANE_SCAN := $(LANE)/6_final.odb
else
CORE_LANE_LEF  := $(CORE_PNR)/lane/spmv_lane.lef
CORE_LANE_LIB  := $(CORE_PNR)/lane/spmv_lane.lib
CORE_LANE_TYP  := $(CORE_LANE_LIB)
CORE_LANE_FAST := $(CORE_LANE_LIB)
CORE_LANE_GDS  :=
CORE_LANE_SCAN := $(LANE)/4_place.odb
CORE_LANE_SCAN_KEY := $(LANE_PLACE_KEY)
endif

CORE_VIEWS := $(CORE_PNR)/views/spmv_core.lef $(foreach mode,func shift,$(CORE_PNR)/views/spmv_core.$(mode).sdc) \
              $(foreach kit,SS TT FF,$(CORE_PNR)/views/spmv_core_$(kit).lib)

CORE_ENV = SPMV_BUILD=$(CORE_PNR) SPMV_FLOW=$(PROJECT)/flow SPMV_CORNER=SS SPMV_REVISION=$(REVISION) \
           SPMV_MACROS=fakeram_256x128 SPMV_NETLIST=$(abspath $(CORE_NETLIST)) \
           SPMV_SDC=$(abspath $(CORE_SDC)) SPMV_BLOCK_LEFS=$(CORE_LANE_LEF) \
           SPMV_BLOCK_LIBS=$(CORE_LANE_LIB) SPMV_LANE_SLOW=$(abspath $(CORE_LANE_LIB)) \
           SPMV_LANE_TYPICAL=$(abspath $(CORE_LANE_TYP)) SPMV_LANE_FAST=$(abspath $(CORE_LANE_FAST)) QT_QPA_PLATFORM=offscreen

# ============================================================================
# Keys
# ============================================================================

CORE_SYNTH_KEY := $(call stage_key,$(CORE_RTL) flow/synth/spmv_core.mk,$(TOOL_VERSIONS) $(ORFS_DONT_USE))

# A netlist given on the command line is keyed by its content, the flow's
# own by its synthesis key.
ifeq ($(origin CORE_NETLIST),file)
CORE_NETLIST_KEY := $(CORE_SYNTH_KEY)
else
CORE_NETLIST_KEY := $(call stage_key,$(CORE_NETLIST),netlist)
endif

ifeq ($(CORE_LANE_VIEWS),lane)
CORE_LANE_KEY := $(LANE_VIEWS_KEY)
else
CORE_LANE_KEY := $(call stage_key,flow/pnr/core_lane_model.tcl,$(LANE_PDN_KEY))
endif

CORE_FLOORPLAN_KEY := $(call stage_key,flow/pnr/libraries.tcl flow/pnr/core_floorplan.tcl \
  flow/pnr/scan_swap.tcl $(CORE_SDC),$(REVISION) $(CORE_NETLIST_KEY) $(CORE_LANE_KEY))
CORE_PDN_KEY := $(call stage_key,flow/pnr/core_pdn.tcl,$(CORE_FLOORPLAN_KEY))
CORE_PLACE_KEY := $(call stage_key,flow/pnr/core_place.tcl flow/pnr/core_scan_stitch.tcl \
  flow/pnr/core_report.tcl flow/pnr/core_picture.tcl $(CORE_SDC),$(CORE_PDN_KEY)$(CORE_LANE_SCAN_KEY))

CORE_CTS_KEY := $(call stage_key,flow/pnr/core_corners.tcl flow/pnr/core_cts.tcl flow/pnr/core_cts_repair.tcl \
  flow/pnr/core_clock_report.tcl flow/pnr/core_timing_report.tcl $(CORE_SDC),$(CORE_PLACE_KEY))
CORE_GROUTE_KEY := $(call stage_key,flow/pnr/core_groute.tcl,$(CORE_CTS_KEY))
CORE_ROUTE_KEY := $(call stage_key,flow/pnr/core_route.tcl flow/pnr/core_extract.tcl,$(CORE_GROUTE_KEY))
CORE_ECO_PINS := flow/eco/core_eco_pins_$(REVISION).txt
CORE_ECO_KEY := $(call stage_key,flow/pnr/core_eco.tcl $(CORE_ECO_PINS),$(CORE_ROUTE_KEY))
CORE_FINAL_KEY := $(call stage_key,flow/pnr/core_finish.tcl $(wildcard $(CORE_LANE_GDS)),$(CORE_ECO_KEY))
CORE_VIEWS_KEY := $(call stage_key,flow/pnr/core_views.tcl flow/pnr/core_sdc.tcl flow/sdc/spmv_core.shift.sdc,$(CORE_FINAL_KEY))

$(eval $(call key_file,$(CORE)/keys/synth,$(CORE_SYNTH_KEY)))
$(eval $(call key_file,$(CORE_PNR)/keys/lane,$(CORE_LANE_KEY)))
$(eval $(call key_file,$(CORE_PNR)/keys/floorplan,$(CORE_FLOORPLAN_KEY)))
$(eval $(call key_file,$(CORE_PNR)/keys/pdn,$(CORE_PDN_KEY)))
$(eval $(call key_file,$(CORE_PNR)/keys/place,$(CORE_PLACE_KEY)))
$(eval $(call key_file,$(CORE_PNR)/keys/cts,$(CORE_CTS_KEY)))
$(eval $(call key_file,$(CORE_PNR)/keys/groute,$(CORE_GROUTE_KEY)))
$(eval $(call key_file,$(CORE_PNR)/keys/route,$(CORE_ROUTE_KEY)))
$(eval $(call key_file,$(CORE_PNR)/keys/eco,$(CORE_ECO_KEY)))
$(eval $(call key_file,$(CORE_PNR)/keys/final,$(CORE_FINAL_KEY)))
$(eval $(call key_file,$(CORE_PNR)/keys/views,$(CORE_VIEWS_KEY)))

# ============================================================================
# Stages
# ============================================================================

.PHONY: core-synth core-lane-views core-floorplan core-pdn core-place core-cts core-groute core-route \
        core-final core-eco core-eco-probe core-views core-check
core-synth:      $(CORE)/1_synth.v
core-lane-views: $(CORE_LANE_LEF) $(CORE_LANE_LIB)
core-floorplan:  $(CORE_PNR)/2_floorplan.odb
core-pdn:        $(CORE_PNR)/3_pdn.odb
core-place:      $(CORE_PNR)/4_place.odb
core-cts:        $(CORE_PNR)/4_cts.odb
core-groute:     $(CORE_PNR)/5_1_grt.odb
core-route:      $(CORE_PNR)/5_2_route.odb
core-final:      $(CORE_PNR)/6_final.gds
core-eco:        $(CORE_PNR)/6_eco.odb
core-views:      $(CORE_VIEWS)

# Synthesis, the lanes as black boxes
$(CORE)/1_synth.v: $(CORE)/keys/synth
	@mkdir -p $(CORE)/logs $(CORE)/reports
	@echo "orfs synthesis > $(CORE)/logs/1_synth.log"
	@$(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/synth/spmv_core.mk WORK_HOME=$(CORE)/orfs clean_synth \
	  > $(CORE)/logs/1_synth.log 2>&1
	@$(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/synth/spmv_core.mk WORK_HOME=$(CORE)/orfs \
	  $(CORE_ORFS)/1_2_yosys.v >> $(CORE)/logs/1_synth.log 2>&1 || { tail -40 $(CORE)/logs/1_synth.log; exit 1; }
	@$(PYTHON) flow/synth/cell_count.py $(CORE_ORFS)/1_2_yosys.v spmv_core > $(CORE)/reports/1_synth.cells.txt
	@head -10 $(CORE)/reports/1_synth.cells.txt
	@cp $(CORE_ORFS)/1_2_yosys.v $@

# Lane budget views
$(CORE_PNR)/lane/spmv_lane.lef $(CORE_PNR)/lane/spmv_lane.lib &: $(CORE_PNR)/keys/lane | $(LANE)/3_pdn.odb
	$(call run_openroad,$(CORE_ENV) SPMV_LANE_ODB=$(LANE)/3_pdn.odb,flow/pnr/core_lane_model.tcl,$(CORE_PNR)/logs/1_lane_model.log)

# Floorplan, scan flops and taps
$(CORE_PNR)/2_floorplan.odb: $(CORE_PNR)/keys/floorplan | $(CORE_NETLIST) $(CORE_LANE_LEF) $(CORE_LANE_LIB)
	$(call run_openroad,$(CORE_ENV),flow/pnr/core_floorplan.tcl,$(CORE_PNR)/logs/2_floorplan.log)
	@grep '^floorplan:' $(CORE_PNR)/logs/2_floorplan.log

# Power grid and bump feed points
$(CORE_PNR)/3_pdn.odb: $(CORE_PNR)/keys/pdn | $(CORE_PNR)/2_floorplan.odb
	$(call run_openroad,$(CORE_ENV),flow/pnr/core_pdn.tcl,$(CORE_PNR)/logs/3_pdn.log)
	@grep '^pdn:' $(CORE_PNR)/logs/3_pdn.log

# Placement and repair
# The lane's chains are traced in its database, so that the top's scan
# stitching balances every core chain.
$(CORE_PNR)/4_place.odb: $(CORE_PNR)/keys/place | $(CORE_PNR)/3_pdn.odb $(CORE_LANE_SCAN)
	$(call run_openroad,$(CORE_ENV) SPMV_LANE_SCAN_DB=$(CORE_LANE_SCAN),flow/pnr/core_place.tcl,$(CORE_PNR)/logs/4_place.log)
	@grep '^placed:' $(CORE_PNR)/logs/4_place.log

# Clock tree at the slow corner, then repair at both
$(CORE_PNR)/4_cts.odb: $(CORE_PNR)/keys/cts | $(CORE_PNR)/4_place.odb
	$(call run_openroad,$(CORE_ENV),flow/pnr/core_cts.tcl,$(CORE_PNR)/logs/4_1_cts.log)
	$(call run_openroad,$(CORE_ENV),flow/pnr/core_cts_repair.tcl,$(CORE_PNR)/logs/4_2_cts_repair.log)
	@grep '^clock:\|^4_cts:' $(CORE_PNR)/logs/4_2_cts_repair.log

# Global route and repair on its parasitics
$(CORE_PNR)/5_1_grt.odb: $(CORE_PNR)/keys/groute | $(CORE_PNR)/4_cts.odb
	$(call run_openroad,$(CORE_ENV),flow/pnr/core_groute.tcl,$(CORE_PNR)/logs/5_1_grt.log)
	@grep '^groute:\|^5_1_grt:' $(CORE_PNR)/logs/5_1_grt.log

# Detailed route and extraction
$(CORE_PNR)/5_2_route.odb: $(CORE_PNR)/keys/route | $(CORE_PNR)/5_1_grt.odb
	$(call run_openroad,$(CORE_ENV),flow/pnr/core_route.tcl,$(CORE_PNR)/logs/5_2_route.log)
	@grep 'DRT-0199\|Total wire length =\|^clock:\|^5_2_route:' $(CORE_PNR)/logs/5_2_route.log | tail -4

# Last timing repair on extracted parasitics
# The nets of the cells of the pins in CORE_ECO_PINS, on which the router
# stopped in earlier runs, are cleared from the first attempt. A route that
# stops on a pin without access point (DRT-1231) is run again from the
# routed database, with the nets of the named pins' cells cleared as well,
# at most eight times.
$(CORE_PNR)/6_eco.odb: $(CORE_PNR)/keys/eco | $(CORE_PNR)/5_2_route.odb
	@cp $(CORE_ECO_PINS) $(CORE_PNR)/eco_access_pins.txt
	@for attempt in 1 2 3 4 5 6 7 8; do \
	  echo "openroad core_eco.tcl > $(CORE_PNR)/logs/6_eco.log (attempt $$attempt)"; \
	  if env $(CORE_ENV) SPMV_ECO_PINS=$(CORE_PNR)/eco_access_pins.txt $(OPENROAD) flow/pnr/core_eco.tcl \
	      > $(CORE_PNR)/logs/6_eco.log 2>&1; then \
	    grep '^eco:' $(CORE_PNR)/logs/6_eco.log; exit 0; \
	  fi; \
	  cp $(CORE_PNR)/logs/6_eco.log $(CORE_PNR)/logs/6_eco.attempt$$attempt.log; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(CORE_PNR)/logs/6_eco.log); \
	  if [ -z "$$pins" ]; then tail -40 $(CORE_PNR)/logs/6_eco.log; exit 1; fi; \
	  echo "$$pins" | tee -a $(CORE_PNR)/eco_access_pins.txt; \
	done; \
	echo "core_eco: the route still stops on a pin without access point"; exit 1

# Trial, outside make signoff and CI: the ECO stage's repair on the routed
# database, then the router's pin access in place of the route, counting
# the signal pins without a preferred access point (run P9)
core-eco-probe: $(CORE_PNR)/keys/eco | $(CORE_PNR)/5_2_route.odb
	env $(CORE_ENV) SPMV_ECO_PROBE=access $(OPENROAD) flow/pnr/core_eco.tcl > $(CORE_PNR)/logs/6_eco_probe.log 2>&1 || \
	  { tail -20 $(CORE_PNR)/logs/6_eco_probe.log; exit 1; }
	grep '^eco' $(CORE_PNR)/logs/6_eco_probe.log

# Fill, final database and extraction
$(CORE_PNR)/6_final.odb $(CORE_PNR)/6_final.def &: $(CORE_PNR)/keys/final | $(CORE_PNR)/6_eco.odb
	$(call run_openroad,$(CORE_ENV),flow/pnr/core_finish.tcl,$(CORE_PNR)/logs/6_final.log)
	@grep '^clock:\|^6_final:' $(CORE_PNR)/logs/6_final.log

# GDS: cells and lanes merged under the DEF; the vector banks have no layout.
CORE_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(CORE_LANE_LEF)
CORE_GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(CORE_LANE_GDS)

$(CORE_PNR)/%.gds: $(CORE_PNR)/%.def
	@echo "klayout def2stream > $(CORE_PNR)/logs/$*_gds.log"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(CORE_PNR)/klayout.lyt --lef-files $(CORE_GDS_LEFS) --reference-dir $(CORE_PNR) \
	  --map-files $(wildcard $(PLATFORM_DIR)/*map) > $(CORE_PNR)/logs/$*_gds.log 2>&1
	@GDS_ALLOW_EMPTY='fakeram.*|fakeregfile.*' klayout -zz -rd design_name=spmv_core -rd in_def=$< \
	  -rd in_files="$(CORE_GDS_CELLS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(CORE_PNR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(CORE_PNR)/logs/$*_gds.log 2>&1 || { tail -20 $(CORE_PNR)/logs/$*_gds.log; exit 1; }
	@grep 'ERROR\|WARNING' $(CORE_PNR)/logs/$*_gds.log | head -5

# Hand-off views, one session a corner
$(CORE_VIEWS) &: $(CORE_PNR)/keys/views | $(CORE_PNR)/6_final.odb
	$(call run_openroad,$(CORE_ENV) SPMV_VIEW_CORNER=slow,flow/pnr/core_views.tcl,$(CORE_PNR)/logs/7_views_SS.log)
	$(call run_openroad,$(CORE_ENV) SPMV_VIEW_CORNER=typical,flow/pnr/core_views.tcl,$(CORE_PNR)/logs/7_views_TT.log)
	$(call run_openroad,$(CORE_ENV) SPMV_VIEW_CORNER=fast,flow/pnr/core_views.tcl,$(CORE_PNR)/logs/7_views_FF.log)
	$(call run_openroad,$(CORE_ENV) SPMV_MODE=func,flow/pnr/core_sdc.tcl,$(CORE_PNR)/logs/7_sdc_func.log)
	$(call run_openroad,$(CORE_ENV) SPMV_MODE=shift SPMV_SDC=$(PROJECT)/flow/sdc/spmv_core.shift.sdc,flow/pnr/core_sdc.tcl,$(CORE_PNR)/logs/7_sdc_shift.log)

# Picture of the routed top for the README. The strip share is the one in
# core_floorplan.tcl, and revision B's outline ends at the strip.
.PHONY: core-picture
core-picture:
ifeq ($(REVISION),a)
	$(call layout_picture,$(CORE_PNR)/6_final.odb,spmv_core,runs/routed_core.png,--strip 0.04)
else
	$(call layout_picture,$(CORE_PNR)/6_final.odb,spmv_core_revb,runs/routed_core_revb.png)
endif

# A grid change judged on the routed top (run G1): the grid stage runs on
# the built floorplan in a folder of its own, and its grid replaces the one
# in the built 6_final.odb, in grid_trial.odb beside it for sign-off's ir
# check (-D stage=grid_trial). It builds no stage of the flow.
CORE_TRIAL := $(CORE_PNR)/grid_trial
.PHONY: core-grid-trial
core-grid-trial:
	@for stage in 2_floorplan 6_final; do test -f $(CORE_PNR)/$$stage.odb || { echo "core-grid-trial: no $$stage.odb"; exit 1; }; done
	@mkdir -p $(CORE_TRIAL)/logs
	cp $(CORE_PNR)/2_floorplan.odb $(CORE_TRIAL)/2_floorplan.odb
	$(call run_openroad,$(CORE_ENV) SPMV_BUILD=$(CORE_TRIAL),flow/pnr/core_pdn.tcl,$(CORE_TRIAL)/logs/3_pdn.log)
	@grep '^pdn:' $(CORE_TRIAL)/logs/3_pdn.log
	env SPMV_ROUTED=$(CORE_PNR)/6_final.odb SPMV_GRID=$(CORE_TRIAL)/3_pdn.odb SPMV_OUT=$(CORE_PNR)/grid_trial.odb \
	  $(OPENROAD) -python flow/pnr/core_grid_swap.py > $(CORE_TRIAL)/logs/swap.log 2>&1 || { tail -20 $(CORE_TRIAL)/logs/swap.log; exit 1; }
	@grep '^grid swap:' $(CORE_TRIAL)/logs/swap.log
	cp $(CORE_TRIAL)/power_sources.toml signoff/spmv_core.power.toml

# Floorplan and scan targets on the placed top
core-check: $(CORE_PNR)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --design spmv_core --revision $(REVISION) --def $(CORE_PNR)/4_place.def \
	  --record $(CORE_PNR)/4_place.json --limits signoff/spmv_core.limits.toml \
	  --lef $(CORE_GDS_LEFS)
