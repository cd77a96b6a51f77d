# PARTITION FLOW: detector_lane and qr_engine
#
# Each stage keeps an md5 stamp of its inputs beside its output and is skipped when the inputs
# are unchanged, whatever their dates. Threads are set in flow/LEVEL/settings.tcl.

flow_saved_goal := $(.DEFAULT_GOAL)

FLOW_LEVELS := detector_lane qr_engine
OPENROAD ?= openroad
YOSYS ?= yosys
detector_lane_RTL ?= $(sort $(wildcard rtl/detector_lane/*.sv)) $(sort $(wildcard rtl/common/*.sv))
qr_engine_RTL ?= $(sort $(wildcard rtl/qr_engine/*.sv)) $(sort $(wildcard rtl/common/*.sv))

FLOW_COMMON := flow/common/platform.tcl flow/common/open.tcl
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

# Runs one stage: $(call flow_stage,OUTPUT,INPUTS,COMMAND,LOG)
define flow_stage
	@mkdir -p $(dir $(1))
	@sum=$$(md5sum $(2) | md5sum | cut -d' ' -f1); \
	if [ -f $(1) ] && [ -f $(1).md5 ] && [ "$$(cat $(1).md5)" = "$$sum" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(1).md5; \
	  echo "$(1): running"; \
	  start=$$(date +%s); \
	  ( $(3) ) > $(4) 2>&1 || { tail -40 $(4); echo "$(1): failed, see $(4)"; exit 1; }; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$sum > $(1).md5; \
	fi
endef

define flow_level
.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-global-place $(1)-place $(1)-checks

$(1)-synth:
	$$(call flow_stage,build/$(1)/1_synth.v,$$($(1)_RTL) flow/common/synth.tcl flow/common/platform.tcl flow/$(1)/settings.tcl,TMPDIR=/tmp FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) FLOW_RTL="$$($(1)_RTL)" $(YOSYS) -c flow/common/synth.tcl,build/$(1)/1_synth.log)

$(1)-floorplan: $(1)-synth
	$$(call flow_stage,build/$(1)/2_floorplan.odb,build/$(1)/1_synth.v $(FLOW_COMMON) flow/common/floorplan.tcl flow/common/pins.tcl flow/common/scan_swap.tcl flow/$(1)/settings.tcl flow/$(1)/outline.tcl flow/$(1)/floorplan.tcl,FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) $(OPENROAD) -no_init -exit flow/common/floorplan.tcl,build/$(1)/2_floorplan.log)

$(1)-pdn: $(1)-floorplan
	$$(call flow_stage,build/$(1)/3_pdn.odb,build/$(1)/2_floorplan.odb $(FLOW_COMMON) flow/common/pdn.tcl flow/$(1)/settings.tcl,FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) $(OPENROAD) -no_init -exit flow/common/pdn.tcl,build/$(1)/3_pdn.log)

$(1)-global-place: $(1)-pdn
	$$(call flow_stage,build/$(1)/4_1_global.odb,build/$(1)/3_pdn.odb $(FLOW_COMMON) flow/common/read_sdc.tcl flow/common/global_place.tcl flow/common/scan_stitch.tcl flow/$(1)/settings.tcl $(wildcard flow/$(1)/global_place_hook.tcl) constraints/$(1).sdc,FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) $(OPENROAD) -no_init -exit flow/common/global_place.tcl,build/$(1)/4_1_global.log)

$(1)-place: $(1)-global-place
	$$(call flow_stage,build/$(1)/4_place.odb,build/$(1)/4_1_global.odb $(FLOW_COMMON) flow/common/read_sdc.tcl flow/common/place.tcl flow/common/checks.tcl flow/$(1)/settings.tcl constraints/$(1).sdc,FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) $(OPENROAD) -no_init -exit flow/common/place.tcl,build/$(1)/4_place.log)
	@cat build/$(1)/reports/4_place_summary.txt

# The placement checks alone, on the placed database or on CHECK_DB, with the SDC or CHECK_SDC
$(1)-checks:
	FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) $$(if $$(CHECK_DB),CHECK_DB=$$(CHECK_DB)) $$(if $$(CHECK_SDC),CHECK_SDC=$$(CHECK_SDC)) \
	  $(OPENROAD) -no_init -exit flow/common/check_place.tcl
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# BACK END: clock tree, route, fill, ECO, final database and GDS
# Every stage reads the previous stage's database and writes its own.

# ECO rounds of each level, up to four. The second round repairs on sign-off's extraction of the
# first round's routes, and the third and fourth repair hold alone on the round's before
# (eco_hook.tcl). Only the third and fourth rounds read clock_split.tcl, where a level's hook sets
# eco_clock_leaf_slew.
# After them, the last slew repair (slew_eco.tcl) gives each net still over the slew or load limit
# on sign-off's extraction a repeater halfway along its route.
detector_lane_ECO_ROUNDS := 4
qr_engine_ECO_ROUNDS := 2
BACK_END_COMMON := flow/common/platform.tcl flow/common/open_corners.tcl flow/common/back_end.tcl flow/common/read_sdc.tcl flow/common/clock_report.tcl

define flow_back_end
.PHONY: $(1)-cts $(1)-global-route $(1)-route $(1)-final $(1)-gds $(1)-route-checks $(1)-image signoff-$(1)

$(1)-cts: $(1)-place
	$$(call flow_stage,build/$(1)/5_1_cts.odb,build/$(1)/4_place.odb $(BACK_END_COMMON) flow/common/cts.tcl flow/$(1)/settings.tcl $(wildcard flow/$(1)/cts_settings.tcl) constraints/$(1).sdc,FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) $(OPENROAD) -no_init -exit flow/common/cts.tcl,build/$(1)/5_1_cts.log)
	@cat build/$(1)/reports/5_1_cts_summary.txt

$(1)-global-route: $(1)-cts
	$$(call flow_stage,build/$(1)/5_2_groute.odb,build/$(1)/5_1_cts.odb $(BACK_END_COMMON) flow/common/groute.tcl flow/$(1)/settings.tcl $(wildcard flow/$(1)/groute_hook.tcl) constraints/$(1).sdc,FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) GROUTE_FROM=5_1_cts $(OPENROAD) -no_init -exit flow/common/groute.tcl,build/$(1)/5_2_groute.log)
	@cat build/$(1)/reports/5_2_groute_summary.txt

$(1)-route: $(1)-global-route
	$$(call flow_stage,build/$(1)/5_3_route.odb,build/$(1)/5_2_groute.odb $(BACK_END_COMMON) flow/common/droute.tcl flow/common/route_checks.tcl flow/$(1)/settings.tcl constraints/$(1).sdc,FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) $(OPENROAD) -no_init -exit flow/common/droute.tcl,build/$(1)/5_3_route.log)
	@cat build/$(1)/reports/5_3_route_summary.txt

$(1)-final: $(1)-route
	$$(call flow_stage,build/$(1)/6_1_fill.odb,build/$(1)/5_3_route.odb $(BACK_END_COMMON) flow/common/fill.tcl flow/common/fill_cells.tcl flow/$(1)/settings.tcl,FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) $(OPENROAD) -no_init -exit flow/common/fill.tcl,build/$(1)/6_1_fill.log)
	$$(call flow_stage,build/$(1)/6_2_eco.odb,build/$(1)/6_1_fill.odb $(BACK_END_COMMON) flow/common/eco.tcl flow/common/fill_cells.tcl flow/$(1)/settings.tcl $(wildcard flow/$(1)/eco_hook.tcl) constraints/$(1).sdc,FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) ECO_STEP=extract $(OPENROAD) -no_init -exit flow/common/eco.tcl && FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) ECO_STEP=repair $(OPENROAD) -no_init -exit flow/common/eco.tcl,build/$(1)/6_2_eco.log)
	@cat build/$(1)/reports/6_2_eco_summary.txt
	$$(call flow_stage,build/$(1)/6_3_eco.odb,build/$(1)/6_2_eco.odb $(BACK_END_COMMON) flow/common/eco.tcl flow/common/fill_cells.tcl flow/$(1)/settings.tcl $(wildcard flow/$(1)/eco_hook.tcl) constraints/$(1).sdc,$(if $(filter 1,$($(1)_ECO_ROUNDS)),cp build/$(1)/6_2_eco.odb build/$(1)/6_3_eco.odb && echo "eco: one round for this level" > build/$(1)/reports/6_3_eco_summary.txt,FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) ECO_ROUND=2 ECO_STEP=extract $(OPENROAD) -no_init -exit flow/common/eco.tcl && FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) ECO_ROUND=2 ECO_STEP=repair $(OPENROAD) -no_init -exit flow/common/eco.tcl),build/$(1)/6_3_eco.log)
	@cat build/$(1)/reports/6_3_eco_summary.txt
	$$(call flow_stage,build/$(1)/6_4_eco.odb,build/$(1)/6_3_eco.odb $(BACK_END_COMMON) flow/common/eco.tcl flow/common/fill_cells.tcl flow/common/clock_split.tcl flow/$(1)/settings.tcl $(wildcard flow/$(1)/eco_hook.tcl) constraints/$(1).sdc,$(if $(filter 1 2,$($(1)_ECO_ROUNDS)),cp build/$(1)/6_3_eco.odb build/$(1)/6_4_eco.odb && echo "eco: $($(1)_ECO_ROUNDS) rounds for this level" > build/$(1)/reports/6_4_eco_summary.txt,FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) ECO_ROUND=3 ECO_STEP=extract $(OPENROAD) -no_init -exit flow/common/eco.tcl && FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) ECO_ROUND=3 ECO_STEP=repair $(OPENROAD) -no_init -exit flow/common/eco.tcl),build/$(1)/6_4_eco.log)
	@cat build/$(1)/reports/6_4_eco_summary.txt
	$$(call flow_stage,build/$(1)/6_5_eco.odb,build/$(1)/6_4_eco.odb $(BACK_END_COMMON) flow/common/eco.tcl flow/common/fill_cells.tcl flow/common/clock_split.tcl flow/$(1)/settings.tcl $(wildcard flow/$(1)/eco_hook.tcl) constraints/$(1).sdc,$(if $(filter 1 2 3,$($(1)_ECO_ROUNDS)),cp build/$(1)/6_4_eco.odb build/$(1)/6_5_eco.odb && echo "eco: $($(1)_ECO_ROUNDS) rounds for this level" > build/$(1)/reports/6_5_eco_summary.txt,FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) ECO_ROUND=4 ECO_STEP=extract $(OPENROAD) -no_init -exit flow/common/eco.tcl && FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) ECO_ROUND=4 ECO_STEP=repair $(OPENROAD) -no_init -exit flow/common/eco.tcl),build/$(1)/6_5_eco.log)
	@cat build/$(1)/reports/6_5_eco_summary.txt
	$$(call flow_stage,build/$(1)/6_6_slew.odb,build/$(1)/6_5_eco.odb $(BACK_END_COMMON) flow/common/slew_eco.tcl flow/common/fill_cells.tcl flow/$(1)/settings.tcl constraints/$(1).sdc,FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) ECO_STEP=extract $(OPENROAD) -no_init -exit flow/common/slew_eco.tcl && FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) ECO_STEP=repair $(OPENROAD) -no_init -exit flow/common/slew_eco.tcl,build/$(1)/6_6_slew.log)
	@cat build/$(1)/reports/6_6_slew_summary.txt
	$$(call flow_stage,build/$(1)/6_final.odb,build/$(1)/6_6_slew.odb $(BACK_END_COMMON) flow/common/final.tcl flow/$(1)/settings.tcl constraints/$(1).sdc,FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) $(OPENROAD) -no_init -exit flow/common/final.tcl,build/$(1)/6_final.log)
	@cat build/$(1)/reports/6_final_summary.txt

$(1)-gds: $(1)-final
	$$(call flow_stage,build/$(1)/6_final.gds,build/$(1)/6_final.def flow/common/gds.py,$(KLAYOUT_PYTHON) flow/common/gds.py build/$(1)/6_final.def $(1) build/$(1)/6_final.gds,build/$(1)/6_gds.log)

# The route checks alone, on the routed database or on CHECK_DB
$(1)-route-checks:
	FLOW_LEVEL=$(1) FLOW_OUT=$$(or $$(CHECK_OUT),build/$(1)) $$(if $$(CHECK_DB),CHECK_DB=$$(CHECK_DB)) \
	  $(OPENROAD) -no_init -exit flow/common/check_route.tcl

# Picture of the routed layout, M3 to M5
$(1)-image: $(1)-gds
	$(KLAYOUT_PYTHON) flow/common/gds_image.py build/$(1)/6_final.gds build/$(1)/reports/6_final.png 360

# The whole sign-off run of the level, on the final database and GDS
signoff-$(1): $(1)-gds
	$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_back_end,$(level))))

# PARTITION VIEWS
# Abstract, timing model of each corner, netlist, SPEF, SDC of each mode and GDS of each routed
# partition, in build/views/LEVEL, where the top's flow and sign-off pick them up. VIEW_SOURCE=place
# writes the abstract and the timing models from the placed database instead. The top's views are
# in mk/flow_top.mk.
VIEW_SOURCE ?= final
VIEW_CORNERS := ss tt ff
.PHONY: views
views: $(addsuffix -views,$(FLOW_LEVELS))

define flow_views
.PHONY: $(1)-views
$(1)_view_db := $(if $(filter place,$(VIEW_SOURCE)),build/$(1)/4_place.odb,build/$(1)/6_final.odb build/$(1)/6_final.spef)
$(1)_view_inputs = $$($(1)_view_db) flow/common/platform.tcl flow/common/open_corners.tcl flow/common/back_end.tcl flow/common/read_sdc.tcl flow/common/clock_report.tcl flow/common/views.tcl flow/$(1)/settings.tcl build/$(1)/7_views.sdc
$(1)_view_run = FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) VIEW_OUT=build/views/$(1) VIEW_SOURCE=$(VIEW_SOURCE) VIEW_SDC=build/$(1)/7_views.sdc

$(1)-views: $(if $(filter place,$(VIEW_SOURCE)),$(1)-place,$(1)-gds)
	tclsh flow/common/view_sdc.tcl build/$(1)/7_views.sdc constraints/$(1).sdc
	tclsh flow/common/view_sdc.tcl build/views/$(1)/$(1)_func.sdc constraints/$(1).sdc constraints/signoff_func.sdc
	tclsh flow/common/view_sdc.tcl build/views/$(1)/$(1)_shift.sdc constraints/$(1)_shift.sdc constraints/signoff_shift.sdc
	$$(call flow_stage,build/views/$(1)/$(1).lef,$$($(1)_view_inputs),$$($(1)_view_run) VIEW_CORNER=abstract $(OPENROAD) -no_init -exit flow/common/views.tcl,build/$(1)/7_views_abstract.log)
	$$(call flow_stage,build/views/$(1)/$(1)_ss.lib,$$($(1)_view_inputs),$$($(1)_view_run) VIEW_CORNER=ss $(OPENROAD) -no_init -exit flow/common/views.tcl,build/$(1)/7_views_ss.log)
	$$(call flow_stage,build/views/$(1)/$(1)_tt.lib,$$($(1)_view_inputs),$$($(1)_view_run) VIEW_CORNER=tt $(OPENROAD) -no_init -exit flow/common/views.tcl,build/$(1)/7_views_tt.log)
	$$(call flow_stage,build/views/$(1)/$(1)_ff.lib,$$($(1)_view_inputs),$$($(1)_view_run) VIEW_CORNER=ff $(OPENROAD) -no_init -exit flow/common/views.tcl,build/$(1)/7_views_ff.log)
ifneq ($(VIEW_SOURCE),place)
	cp build/$(1)/6_final.v build/views/$(1)/$(1).v
	cp build/$(1)/6_final.gds build/views/$(1)/$(1).gds
	for corner in $(VIEW_CORNERS); do cp build/$(1)/6_final.spef build/views/$(1)/$(1)_$$$${corner}.spef; done
endif
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_views,$(level))))

# GLOBAL ROUTE OF THE LANE
# The congestion picture and the placed layout are drawn into the build folder. doc/images holds
# copies of both. The pictures are drawn from the last global route's tables, which are written
# before the stage fails on an overflow, so that a congested route can be seen too.
LANE_REPORTS := build/detector_lane/reports
.PHONY: detector_lane-groute detector_lane-images
detector_lane-groute: detector_lane-place
	$(call flow_stage,build/detector_lane/5_groute.odb,build/detector_lane/4_place.odb $(FLOW_COMMON) flow/common/read_sdc.tcl flow/common/groute.tcl flow/detector_lane/settings.tcl constraints/detector_lane.sdc,FLOW_LEVEL=detector_lane FLOW_OUT=build/detector_lane $(OPENROAD) -no_init -exit flow/common/groute.tcl,build/detector_lane/5_groute.log)
	@cat $(LANE_REPORTS)/5_groute_summary.txt

detector_lane-images: detector_lane-place
	$(KLAYOUT_PYTHON) flow/common/congestion_image.py $(LANE_REPORTS) $(LANE_REPORTS)/5_groute_congestion.png
	BOXES_DB=build/detector_lane/4_place.odb BOXES_OUT=$(LANE_REPORTS)/4_place_boxes.txt \
	  $(OPENROAD) -no_init -exit scripts/dump_boxes.tcl > $(LANE_REPORTS)/4_place_boxes.log 2>&1
	$(KLAYOUT_PYTHON) scripts/layout_image.py --boxes $(LANE_REPORTS)/4_place_boxes.txt \
	  --out $(LANE_REPORTS)/4_place.png --width 360

# CONTINUOUS INTEGRATION
.PHONY: ci-flow check-floorplan mode-timing
ci-flow: detector_lane-place

check-floorplan: detector_lane-place
	FLOW_LEVEL=detector_lane FLOOR_DB=build/detector_lane/4_place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The shift mode must time every register that func times, those behind the clock gates included
mode-timing: detector_lane-place
	@for mode in func shift; do \
	  FLOW_LEVEL=detector_lane MODE=$$mode MODE_DB=build/detector_lane/4_place.odb \
	    MODE_OUT=build/detector_lane/reports/untimed_$$mode.txt FUNC_LIST=build/detector_lane/reports/untimed_func.txt \
	    $(OPENROAD) -no_init -exit scripts/mode_timed.tcl > build/detector_lane/mode_$$mode.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|registers without' build/detector_lane/mode_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

.DEFAULT_GOAL := $(flow_saved_goal)
