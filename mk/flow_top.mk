# TOP LEVEL: pregel_demod from synthesis to GDS
#
# Each stage runs through flow_stage (mk/flow.mk), which keys it on an md5 sum of its inputs.

TOP_DIR := build/pregel_demod
TOP_FLOW := flow/pregel_demod
TOP_THREADS ?= 8
TOP_RTL = $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv) \
  $(wildcard rtl/qr_engine/*.sv) $(wildcard rtl/detector_lane/*.sv)
OPENROAD ?= openroad
YOSYS ?= yosys

# PARTITION VIEWS
# The partition flow's abstract and slow model are used where they exist, and an interim view
# made from the planned outline and pin plan otherwise.
LANE_OUTLINE ?= 135.0 200.0
QR_OUTLINE ?= 152.0 36.0
LANE_PINS ?= {clk east 29 31} {scan_* east 1 9} {* east 10 110}
QR_PINS ?= {clk south 75 77} {est_* west 2 34} {fq_* east 2 34} {* south 20 130}
LANE_VIEWS := build/views/detector_lane/detector_lane
QR_VIEWS := build/views/qr_engine/qr_engine
LANE_LEF ?= $(or $(wildcard $(LANE_VIEWS).lef),$(TOP_DIR)/views/detector_lane.lef)
LANE_LIB ?= $(or $(wildcard $(LANE_VIEWS)_ss.lib),$(TOP_DIR)/views/detector_lane.lib)
QR_LEF ?= $(or $(wildcard $(QR_VIEWS).lef),$(TOP_DIR)/views/qr_engine.lef)
QR_LIB ?= $(or $(wildcard $(QR_VIEWS)_ss.lib),$(TOP_DIR)/views/qr_engine.lib)
# From the tree on, the interim views carry the common below-tap insertion (stand_in_views.tcl).
# Views written from a partition's placement (no netlist beside them) have ideal clocks, and
# tree_view.tcl moves their clk arcs by the same insertion. Views of a routed partition carry
# its own tree.
placed_views = $(and $(wildcard $(1)_ss.lib),$(if $(wildcard $(1).v),,placed))
tree_lib = $(if $(call placed_views,$(2)),$(TOP_DIR)/views/$(1)_$(3)_tree.lib,$(or $(wildcard $(2)_$(3).lib),$(4)))
LANE_TREE_LIB ?= $(call tree_lib,detector_lane,$(LANE_VIEWS),ss,$(TOP_DIR)/views/detector_lane_tree.lib)
QR_TREE_LIB ?= $(call tree_lib,qr_engine,$(QR_VIEWS),ss,$(TOP_DIR)/views/qr_engine_tree.lib)
LANE_FAST_LIB ?= $(call tree_lib,detector_lane,$(LANE_VIEWS),ff,$(TOP_DIR)/views/detector_lane_tree_fast.lib)
QR_FAST_LIB ?= $(call tree_lib,qr_engine,$(QR_VIEWS),ff,$(TOP_DIR)/views/qr_engine_tree_fast.lib)
TOP_VIEWS_ENV = SDC_FILE=constraints/pregel_demod.sdc PARTITION_LIBS="$(LANE_LIB) $(QR_LIB)"
TOP_TREE_ENV = SDC_FILE=constraints/pregel_demod.sdc FLOW_SDC_FILE=constraints/pregel_demod_flow.sdc PARTITION_LIBS="$(LANE_TREE_LIB) $(QR_TREE_LIB)" \
  PARTITION_FAST_LIBS="$(LANE_FAST_LIB) $(QR_FAST_LIB)"

TOP_ENV = OUT_DIR=$(TOP_DIR) $(TOP_VIEWS_ENV)
TOP_TREE_RUN_ENV = OUT_DIR=$(TOP_DIR) $(TOP_TREE_ENV)
TOP_RUN = $(OPENROAD) -no_init -threads $(TOP_THREADS) -exit
TOP_PARTITION_VIEWS = $(LANE_LEF) $(QR_LEF) $(LANE_TREE_LIB) $(QR_TREE_LIB) $(LANE_FAST_LIB) $(QR_FAST_LIB)
TOP_SDC = constraints/pregel_demod.sdc
TOP_TREE_SDC = $(TOP_SDC) constraints/pregel_demod_flow.sdc
KLAYOUT ?= klayout

# The common insertion at SS, and scaled to FF, as the stand-in views take it, and a tree root's load
define placed_tree_views
	$(call flow_stage,$(TOP_DIR)/views/$(1)_ss_tree.lib,build/views/$(1)/$(1)_ss.lib $(TOP_FLOW)/tree_view.tcl $(TOP_FLOW)/backend_settings.tcl,\
	  tclsh $(TOP_FLOW)/tree_view.tcl build/views/$(1)/$(1)_ss.lib \
	  $$(echo 'source $(TOP_FLOW)/backend_settings.tcl; puts "$$below_tap_target $$placed_view_clock_load"' | tclsh) $(TOP_DIR)/views/$(1)_ss_tree.lib,$(TOP_DIR)/views/$(1)_ss_tree.log)
	$(call flow_stage,$(TOP_DIR)/views/$(1)_ff_tree.lib,build/views/$(1)/$(1)_ff.lib $(TOP_FLOW)/tree_view.tcl $(TOP_FLOW)/backend_settings.tcl,\
	  tclsh $(TOP_FLOW)/tree_view.tcl build/views/$(1)/$(1)_ff.lib \
	  $$(echo 'source $(TOP_FLOW)/backend_settings.tcl; puts "[expr {$$fast_insertion_ratio * $$below_tap_target}] $$placed_view_clock_load"' | tclsh) $(TOP_DIR)/views/$(1)_ff_tree.lib,$(TOP_DIR)/views/$(1)_ff_tree.log)
endef

.PHONY: top-synth top-views top-floorplan top-pdn top-place top-cts top-taps top-groute top-detail-route top-route \
  top-eco top-final top-final-taps top-gds top-gds-abstract top-image top-ir top-early

top-views:
	$(call flow_stage,$(TOP_DIR)/views/detector_lane.lef,rtl/detector_lane/detector_lane.sv $(TOP_FLOW)/stand_in_views.tcl $(TOP_FLOW)/backend_settings.tcl,tclsh $(TOP_FLOW)/stand_in_views.tcl detector_lane rtl/detector_lane/detector_lane.sv $(LANE_OUTLINE) "$(LANE_PINS)" $(TOP_DIR)/views,$(TOP_DIR)/views/detector_lane.log)
	$(call flow_stage,$(TOP_DIR)/views/qr_engine.lef,rtl/qr_engine/qr_engine.sv $(TOP_FLOW)/stand_in_views.tcl $(TOP_FLOW)/backend_settings.tcl,tclsh $(TOP_FLOW)/stand_in_views.tcl qr_engine rtl/qr_engine/qr_engine.sv $(QR_OUTLINE) "$(QR_PINS)" $(TOP_DIR)/views,$(TOP_DIR)/views/qr_engine.log)
	$(foreach level,detector_lane qr_engine,$(if $(call placed_views,build/views/$(level)/$(level)),\
	  $(call placed_tree_views,$(level))))

top-synth:
	$(call flow_stage,$(TOP_DIR)/1_synth.v,$(TOP_RTL) $(TOP_FLOW)/synth.tcl $(TOP_FLOW)/settings.tcl,TMPDIR=/tmp OUT_DIR=$(TOP_DIR) RTL_FILES="$(TOP_RTL)" $(YOSYS) -c $(TOP_FLOW)/synth.tcl,$(TOP_DIR)/1_synth.log)

top-floorplan: top-synth top-views
	$(call flow_stage,$(TOP_DIR)/2_floorplan.odb,$(TOP_DIR)/1_synth.v $(LANE_LEF) $(QR_LEF) $(addprefix $(TOP_FLOW)/,settings.tcl backend_settings.tcl floorplan.tcl geometry.tcl macros.tcl pins.tcl htree_tracks.tcl) flow/common/scan_swap.tcl,OUT_DIR=$(TOP_DIR) SYNTH_NETLIST=$(TOP_DIR)/1_synth.v PARTITION_LEFS="$(LANE_LEF) $(QR_LEF)" $(OPENROAD) -no_init -exit $(TOP_FLOW)/floorplan.tcl,$(TOP_DIR)/2_floorplan.log)

top-pdn: top-floorplan
	$(call flow_stage,$(TOP_DIR)/2_pdn.odb,$(TOP_DIR)/2_floorplan.odb $(TOP_FLOW)/pdn.tcl,OUT_DIR=$(TOP_DIR) $(OPENROAD) -no_init -exit $(TOP_FLOW)/pdn.tcl,$(TOP_DIR)/2_pdn.log)

top-place: top-pdn
	$(call flow_stage,$(TOP_DIR)/3_place.odb,$(TOP_DIR)/2_pdn.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/settings.tcl flow/common/scan_stitch.tcl $(TOP_SDC) $(LANE_LIB) $(QR_LIB),$(TOP_ENV) $(TOP_RUN) $(TOP_FLOW)/place.tcl,$(TOP_DIR)/3_place.log)
	@cat $(TOP_DIR)/reports/summary.txt

# H-tree, the top's own tree, and repair with the built tree
top-cts: top-place
	$(call flow_stage,$(TOP_DIR)/4_cts.odb,$(TOP_DIR)/3_place.odb $(addprefix $(TOP_FLOW)/,settings.tcl backend_settings.tcl cts.tcl htree.tcl) $(TOP_TREE_SDC) $(TOP_PARTITION_VIEWS),$(TOP_TREE_RUN_ENV) $(TOP_RUN) $(TOP_FLOW)/cts.tcl,$(TOP_DIR)/4_cts.log)
	@cat $(TOP_DIR)/reports/4_cts_summary.txt

# Tap report of a stage at SS, TT and FF, one session a corner
define top_taps
	$(foreach corner,SS TT FF,$(TOP_TREE_RUN_ENV) CORNER=$(corner) STAGE=$(1) $(2) $(TOP_RUN) $(TOP_FLOW)/tap_report.tcl \
	  > $(TOP_DIR)/$(1)_taps_$(corner).log 2>&1 || { tail -20 $(TOP_DIR)/$(1)_taps_$(corner).log; exit 1; }; )
	cat $(addprefix $(TOP_DIR)/reports/taps_,SS.txt TT.txt FF.txt) > $(TOP_DIR)/reports/$(1)_taps.txt
	cat $(TOP_DIR)/reports/$(1)_taps.txt
endef

top-taps: top-cts
	$(call top_taps,4_cts,)

top-groute: top-cts
	$(call flow_stage,$(TOP_DIR)/5_1_groute.odb,$(TOP_DIR)/4_cts.odb $(addprefix $(TOP_FLOW)/,settings.tcl backend_settings.tcl groute.tcl htree_guides.tcl) $(TOP_TREE_SDC) $(TOP_PARTITION_VIEWS),$(TOP_TREE_RUN_ENV) $(TOP_RUN) $(TOP_FLOW)/groute.tcl,$(TOP_DIR)/5_1_groute.log)
	@cat $(TOP_DIR)/reports/5_groute_summary.txt

# The routed database is stamped on its own, so that a failed check does not route again
top-detail-route: top-groute
	$(call flow_stage,$(TOP_DIR)/5_3_route.odb,$(TOP_DIR)/5_1_groute.odb $(addprefix $(TOP_FLOW)/,settings.tcl backend_settings.tcl route.tcl),$(TOP_TREE_RUN_ENV) $(TOP_RUN) $(TOP_FLOW)/route.tcl,$(TOP_DIR)/5_3_route.log)

top-route: top-detail-route
	FLOW_LEVEL=pregel_demod FLOW_OUT=$(TOP_DIR) $(TOP_TREE_RUN_ENV) $(OPENROAD) -no_init -exit $(TOP_FLOW)/route_checks.tcl
	@cat $(TOP_DIR)/reports/5_3_route_summary.txt

# Fill, then the ECO on the filled database. The final stage writes the DEF, netlist and SPEF of
# the ECO's database, which the GDS and sign-off take.
TOP_ECO_RUN = $(TOP_TREE_RUN_ENV) ECO_STEP=extract $(TOP_RUN) $(TOP_FLOW)/eco.tcl && $(TOP_TREE_RUN_ENV) ECO_STEP=repair $(TOP_RUN) $(TOP_FLOW)/eco.tcl
top-eco: top-detail-route
	$(call flow_stage,$(TOP_DIR)/6_1_fill.odb,$(TOP_DIR)/5_3_route.odb $(addprefix $(TOP_FLOW)/,settings.tcl backend_settings.tcl fill.tcl),$(TOP_TREE_RUN_ENV) $(TOP_RUN) $(TOP_FLOW)/fill.tcl,$(TOP_DIR)/6_1_fill.log)
	$(call flow_stage,$(TOP_DIR)/6_2_eco.odb,$(TOP_DIR)/6_1_fill.odb $(addprefix $(TOP_FLOW)/,settings.tcl backend_settings.tcl eco.tcl) $(TOP_TREE_SDC) constraints/signoff_func.sdc $(TOP_PARTITION_VIEWS),$(TOP_ECO_RUN),$(TOP_DIR)/6_2_eco.log)
	@cat $(TOP_DIR)/reports/6_2_eco_summary.txt

top-final: top-eco
	$(call flow_stage,$(TOP_DIR)/6_final.odb,$(TOP_DIR)/6_2_eco.odb $(addprefix $(TOP_FLOW)/,settings.tcl backend_settings.tcl final.tcl) $(TOP_TREE_SDC) constraints/signoff_func.sdc $(TOP_PARTITION_VIEWS),$(TOP_TREE_RUN_ENV) $(TOP_RUN) $(TOP_FLOW)/final.tcl,$(TOP_DIR)/6_final.log)
	@cat $(TOP_DIR)/reports/6_final_summary.txt

top-final-taps: top-final
	$(call top_taps,6_final,SPEF=$(TOP_DIR)/6_final.spef)

# GDS
# The partitions' own GDS is merged where build/views/LEVEL/LEVEL.gds exists. Without it,
# top-gds fails and names what is missing, and top-gds-abstract writes 6_final_abstract.gds with
# the partitions drawn from their abstracts, a layout that cannot be signed off.
TOP_GDS_ARGS = -rd def_file=$(TOP_DIR)/6_final.def -rd lefs="$(LANE_LEF) $(QR_LEF)" \
  -rd partition_gds="build/views/detector_lane/detector_lane.gds build/views/qr_engine/qr_engine.gds"
top-gds: top-final
	$(call flow_stage,$(TOP_DIR)/6_final.gds,$(TOP_DIR)/6_final.def $(TOP_FLOW)/gds.py,$(KLAYOUT) -zz $(TOP_GDS_ARGS) -rd out=$(TOP_DIR)/6_final.gds -rd abstract=0 -r $(TOP_FLOW)/gds.py,$(TOP_DIR)/6_gds.log)

top-gds-abstract: top-final
	$(call flow_stage,$(TOP_DIR)/6_final_abstract.gds,$(TOP_DIR)/6_final.def $(TOP_FLOW)/gds.py,$(KLAYOUT) -zz $(TOP_GDS_ARGS) -rd out=$(TOP_DIR)/6_final_abstract.gds -rd abstract=1 -r $(TOP_FLOW)/gds.py,$(TOP_DIR)/6_gds_abstract.log)

# HAND-OFF VIEWS
# As the partitions' views (mk/flow.mk), from the top's final database. Each corner's model reads
# the partitions' models of the same corner.
TOP_VIEW_OUT := build/views/pregel_demod
TOP_VIEW_SDC := $(TOP_DIR)/7_views.sdc
TOP_VIEW_INPUTS = $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/views.tcl $(TOP_VIEW_SDC)
TOP_VIEW_RUN = OUT_DIR=$(TOP_DIR) VIEW_OUT=$(TOP_VIEW_OUT) VIEW_SDC=$(TOP_VIEW_SDC) $(TOP_RUN) $(TOP_FLOW)/views.tcl
top_corner_views = build/views/detector_lane/detector_lane_$(1).lib build/views/qr_engine/qr_engine_$(1).lib

.PHONY: pregel_demod-views handoff handoff-check
pregel_demod-views: top-gds
	tclsh flow/common/view_sdc.tcl $(TOP_VIEW_SDC) $(TOP_SDC)
	tclsh flow/common/view_sdc.tcl $(TOP_VIEW_OUT)/pregel_demod_func.sdc $(TOP_SDC) constraints/signoff_func.sdc
	tclsh flow/common/view_sdc.tcl $(TOP_VIEW_OUT)/pregel_demod_shift.sdc constraints/pregel_demod_shift.sdc constraints/signoff_shift.sdc
	$(call flow_stage,$(TOP_VIEW_OUT)/pregel_demod.lef,$(TOP_VIEW_INPUTS),VIEW_CORNER=abstract $(TOP_VIEW_RUN),$(TOP_DIR)/7_views_abstract.log)
	$(call flow_stage,$(TOP_VIEW_OUT)/pregel_demod_ss.lib,$(TOP_VIEW_INPUTS) $(call top_corner_views,ss),VIEW_CORNER=ss $(TOP_VIEW_RUN),$(TOP_DIR)/7_views_ss.log)
	$(call flow_stage,$(TOP_VIEW_OUT)/pregel_demod_tt.lib,$(TOP_VIEW_INPUTS) $(call top_corner_views,tt),VIEW_CORNER=tt $(TOP_VIEW_RUN),$(TOP_DIR)/7_views_tt.log)
	$(call flow_stage,$(TOP_VIEW_OUT)/pregel_demod_ff.lib,$(TOP_VIEW_INPUTS) $(call top_corner_views,ff),VIEW_CORNER=ff $(TOP_VIEW_RUN),$(TOP_DIR)/7_views_ff.log)
	cp $(TOP_DIR)/6_final.v $(TOP_VIEW_OUT)/pregel_demod.v
	cp $(TOP_DIR)/6_final.gds $(TOP_VIEW_OUT)/pregel_demod.gds
	for corner in $(VIEW_CORNERS); do cp $(TOP_DIR)/6_final.spef $(TOP_VIEW_OUT)/pregel_demod_$${corner}.spef; done

# Every level's views, then the check. The top runs in a make of its own, because its flow takes
# the partitions' real views only where they exist when its make starts.
handoff:
	$(MAKE) views
	$(MAKE) pregel_demod-views
	$(MAKE) handoff-check

# Each level's views read back, one session a corner (scripts/check_views.tcl)
handoff-check:
	@for level in $(LEVELS); do \
	  for corner in $(VIEW_CORNERS); do \
	    log=build/$$level/7_views_check_$$corner.log; \
	    VIEW_LEVEL=$$level VIEW_CORNER=$$corner $(OPENROAD) -no_init -exit scripts/check_views.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -E "^(PASS|FAIL) |^Error|ERROR" $$log; \
	    if [ $$status -ne 0 ]; then echo "handoff-check: $$level $$corner failed, see $$log"; exit 1; fi; \
	  done; \
	done

# The sign-off command's early check of the constraints on the placed database
top-early: top-place
	signoff run signoff/pregel_demod.toml --early $(TOP_DIR)/3_place.odb --out build/signoff/pregel_demod.early

# Static drop of the placed top at the typical corner
top-ir: top-place
	$(TOP_ENV) $(TOP_RUN) $(TOP_FLOW)/ir.tcl > $(TOP_DIR)/3_ir.log 2>&1 || (tail -20 $(TOP_DIR)/3_ir.log; exit 1)
	grep -E "^Net|Percentage" $(TOP_DIR)/3_ir.log

# Picture of the routed top: signal wires on M2 to M7 over the blocks' outlines
top-image: top-final
	$(KLAYOUT_PYTHON) $(TOP_FLOW)/image.py $(TOP_DIR)/6_final.def "$(LANE_LEF) $(QR_LEF)" $(TOP_DIR)/reports/6_final.png 480
