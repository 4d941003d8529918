# ============================================================================
# lane.mk
# Lane partition stages from synthesis to abstract views
# ============================================================================

LANE      := $(BUILD)/spmv_lane
LANE_ORFS := $(LANE)/orfs/results/asap7/spmv_lane/base

# Same list as flow/synth/spmv_lane.mk, which ORFS reads
LANE_RTL := $(wildcard rtl/pkg/*.sv rtl/lib/*.sv rtl/fp/*.sv rtl/lane/*.sv) \
            $(if $(SPMV_STUB),$(SPMV_STUB)/spmv_lane.sv)

LANE_MACROS := fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
LANE_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# The views come from the final database. LANE_VIEW_SOURCE=4_place gives
# early views from the placed lane.
LANE_VIEW_SOURCE ?= 6_final
LANE_VIEWS := $(LANE)/views/spmv_lane.lef $(foreach corner,SS TT FF,$(LANE)/views/spmv_lane_$(corner).lib)

LANE_ENV = SPMV_BUILD=$(LANE) SPMV_FLOW=$(PROJECT)/flow SPMV_DESIGN=spmv_lane \
           SPMV_TOP_LAYER=M6 SPMV_CORNER=SS SPMV_MACROS="$(LANE_MACROS)" \
           $(if $(SPMV_LANE_WIDTH),SPMV_LANE_WIDTH=$(SPMV_LANE_WIDTH))

# ============================================================================
# Keys
# ============================================================================

LANE_SYNTH_KEY := $(call stage_key,$(LANE_RTL) flow/synth/spmv_lane.mk,$(TOOL_VERSIONS) $(ORFS_DONT_USE))
LANE_FLOORPLAN_KEY := $(call stage_key,flow/pnr/libraries.tcl flow/pnr/lane_floorplan.tcl \
  flow/pnr/scan_swap.tcl flow/pnr/vt_balance.tcl flow/sdc/spmv_lane.func.sdc,$(LANE_SYNTH_KEY) $(SPMV_LANE_WIDTH))
LANE_PDN_KEY := $(call stage_key,flow/pnr/lane_pdn.tcl,$(LANE_FLOORPLAN_KEY))
LANE_PLACE_KEY := $(call stage_key,flow/pnr/place.tcl flow/pnr/scan_stitch.tcl flow/pnr/report_placed.tcl \
  flow/sdc/spmv_lane.func.sdc,$(LANE_PDN_KEY))
LANE_CTS_KEY := $(call stage_key,flow/pnr/lane_corners.tcl flow/pnr/lane_cts.tcl flow/pnr/lane_report.tcl \
  flow/sdc/spmv_lane.func.sdc,$(LANE_PLACE_KEY))
LANE_ROUTE_KEY := $(call stage_key,flow/pnr/lane_route.tcl,$(LANE_CTS_KEY))
LANE_ECO_KEY := $(call stage_key,flow/pnr/lane_eco.tcl,$(LANE_ROUTE_KEY))
LANE_FINAL_KEY := $(call stage_key,flow/pnr/lane_finish.tcl,$(LANE_ECO_KEY))
LANE_VIEWS_KEY := $(call stage_key,flow/pnr/views.tcl flow/sdc/spmv_lane.func.sdc,$(LANE_FINAL_KEY) $(LANE_VIEW_SOURCE))
LANE_CI_KEY := $(call stage_key,flow/pnr/ci_constraints.tcl flow/pnr/ci_place.tcl flow/pnr/scan_stitch.tcl \
  flow/pnr/report_placed.tcl \
  flow/sdc/spmv_lane.func.sdc flow/sdc/spmv_lane.shift.sdc,$(LANE_PDN_KEY))

$(eval $(call key_file,$(LANE)/keys/synth,$(LANE_SYNTH_KEY)))
$(eval $(call key_file,$(LANE)/keys/floorplan,$(LANE_FLOORPLAN_KEY)))
$(eval $(call key_file,$(LANE)/keys/pdn,$(LANE_PDN_KEY)))
$(eval $(call key_file,$(LANE)/keys/place,$(LANE_PLACE_KEY)))
$(eval $(call key_file,$(LANE)/keys/cts,$(LANE_CTS_KEY)))
$(eval $(call key_file,$(LANE)/keys/route,$(LANE_ROUTE_KEY)))
$(eval $(call key_file,$(LANE)/keys/eco,$(LANE_ECO_KEY)))
$(eval $(call key_file,$(LANE)/keys/final,$(LANE_FINAL_KEY)))
$(eval $(call key_file,$(LANE)/keys/views,$(LANE_VIEWS_KEY)))
$(eval $(call key_file,$(LANE)/keys/ci,$(LANE_CI_KEY)))

# ============================================================================
# Stages
# ============================================================================

.PHONY: lane-synth lane-floorplan lane-pdn lane-place lane-cts lane-route lane-eco lane-final lane-views \
        lane-check lane-ci lane-early
lane-synth:     $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-pdn:       $(LANE)/3_pdn.odb
lane-place:     $(LANE)/4_place.odb
lane-cts:       $(LANE)/5_cts.odb
lane-route:     $(LANE)/6_route.odb
lane-eco:       $(LANE)/6_eco.odb
lane-final:     $(LANE)/6_final.gds
lane-views:     $(LANE_VIEWS)

# Synthesis
$(LANE)/1_synth.v: $(LANE)/keys/synth
	@mkdir -p $(LANE)/logs $(LANE)/reports
	@echo "orfs synthesis > $(LANE)/logs/1_synth.log"
	@$(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/synth/spmv_lane.mk WORK_HOME=$(LANE)/orfs clean_synth \
	  > $(LANE)/logs/1_synth.log 2>&1
	@$(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/synth/spmv_lane.mk WORK_HOME=$(LANE)/orfs \
	  $(LANE_ORFS)/1_2_yosys.v >> $(LANE)/logs/1_synth.log 2>&1 || { tail -40 $(LANE)/logs/1_synth.log; exit 1; }
	@$(PYTHON) flow/synth/cell_count.py $(LANE_ORFS)/1_2_yosys.v spmv_lane > $(LANE)/reports/1_synth.cells.txt
	@head -10 $(LANE)/reports/1_synth.cells.txt
	@cp $(LANE_ORFS)/1_2_yosys.v $@

# Floorplan, scan flops and taps
$(LANE)/2_floorplan.odb: $(LANE)/keys/floorplan | $(LANE)/1_synth.v
	$(call run_openroad,$(LANE_ENV),flow/pnr/lane_floorplan.tcl,$(LANE)/logs/2_floorplan.log)

# Power grid
$(LANE)/3_pdn.odb: $(LANE)/keys/pdn | $(LANE)/2_floorplan.odb
	$(call run_openroad,$(LANE_ENV),flow/pnr/lane_pdn.tcl,$(LANE)/logs/3_pdn.log)

# Placement and repair
$(LANE)/4_place.odb: $(LANE)/keys/place | $(LANE)/3_pdn.odb
	$(call run_openroad,$(LANE_ENV),flow/pnr/place.tcl,$(LANE)/logs/4_place.log)
	@grep '^placed:' $(LANE)/logs/4_place.log

# Clock tree and repair at SS and FF
$(LANE)/5_cts.odb: $(LANE)/keys/cts | $(LANE)/4_place.odb
	$(call run_openroad,$(LANE_ENV),flow/pnr/lane_cts.tcl,$(LANE)/logs/5_cts.log)
	@grep '^5_cts:' $(LANE)/logs/5_cts.log

# Global and detailed routing
$(LANE)/6_route.odb: $(LANE)/keys/route | $(LANE)/5_cts.odb
	$(call run_openroad,$(LANE_ENV),flow/pnr/lane_route.tcl,$(LANE)/logs/6_route.log)
	@grep '^6_route:' $(LANE)/logs/6_route.log

# Last timing repair on extracted parasitics
$(LANE)/6_eco.odb: $(LANE)/keys/eco | $(LANE)/6_route.odb
	$(call run_openroad,$(LANE_ENV),flow/pnr/lane_eco.tcl,$(LANE)/logs/6_eco.log)
	@grep '^6_eco:' $(LANE)/logs/6_eco.log

# Fill, final database and GDS
$(LANE)/6_final.odb $(LANE)/6_final.def $(LANE)/6_final.v $(LANE)/6_final.gds &: $(LANE)/keys/final | $(LANE)/6_eco.odb
	$(call run_openroad,$(LANE_ENV),flow/pnr/lane_finish.tcl,$(LANE)/logs/6_final.log)

# Abstract views, one session a corner
$(LANE_VIEWS) &: $(LANE)/keys/views | $(LANE)/$(LANE_VIEW_SOURCE).odb
	$(call run_openroad,$(LANE_ENV) SPMV_CORNER=SS SPMV_VIEW_SOURCE=$(LANE_VIEW_SOURCE),flow/pnr/views.tcl,$(LANE)/logs/5_views_SS.log)
	$(call run_openroad,$(LANE_ENV) SPMV_CORNER=TT SPMV_VIEW_SOURCE=$(LANE_VIEW_SOURCE),flow/pnr/views.tcl,$(LANE)/logs/5_views_TT.log)
	$(call run_openroad,$(LANE_ENV) SPMV_CORNER=FF SPMV_VIEW_SOURCE=$(LANE_VIEW_SOURCE),flow/pnr/views.tcl,$(LANE)/logs/5_views_FF.log)

# Floorplan and scan targets on the placed lane
lane-check: $(LANE)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --design spmv_lane --def $(LANE)/4_place.def \
	  --record $(LANE)/4_place.json --limits signoff/spmv_lane.limits.toml --lef $(LANE_LEFS)

# Picture of the routed lane for the README
.PHONY: lane-picture
lane-picture:
	$(call layout_picture,$(LANE)/6_final.odb,spmv_lane,runs/routed_lane.png)

# ============================================================================
# Continuous integration
# ============================================================================

# Constraints in both modes, macros and supplies, then global placement and
# the floorplan check. Any fault stops it.
lane-ci: $(LANE)/ci/4_global_place.def
	$(PYTHON) scripts/check_floorplan.py --design spmv_lane --def $< \
	  --record $(LANE)/ci/4_global_place.json --limits signoff/spmv_lane.limits.toml --lef $(LANE_LEFS)

$(LANE)/ci/4_global_place.def: $(LANE)/keys/ci | $(LANE)/3_pdn.odb
	$(call run_openroad,$(LANE_ENV) SPMV_MODE=func,flow/pnr/ci_constraints.tcl,$(LANE)/logs/ci_func.log)
	$(call run_openroad,$(LANE_ENV) SPMV_MODE=shift,flow/pnr/ci_constraints.tcl,$(LANE)/logs/ci_shift.log)
	$(call run_openroad,$(LANE_ENV),flow/pnr/ci_place.tcl,$(LANE)/logs/ci_place.log)

# Sign-off's early checks on the database that CI placed
lane-early: $(LANE)/ci/4_global_place.def
	signoff run signoff/spmv_lane.toml --early $(LANE)/ci/4_global_place.odb
