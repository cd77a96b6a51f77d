# HAND-OFF REPORTS
# The H-tree's taps on the final top, and hold and setup across every partition boundary with the
# partitions' taps moved. Both read the final data as it stands, rebuild nothing, and fail on a
# missing input. Idle and full-load power are own-power's.

handoff_saved_goal := $(.DEFAULT_GOAL)

HANDOFF_DIR := build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_PARTITION_BUILD ?= build

.PHONY: handoff-reports handoff-taps handoff-port-hold

handoff-reports: handoff-taps handoff-port-hold own-power

# TAPS
# The partitions' trees below their taps come from their own final views at each corner
HANDOFF_TAP_INPUTS = $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(LANE_TREE_LIB) $(QR_TREE_LIB) \
  $(LANE_FAST_LIB) $(QR_FAST_LIB) $(LANE_VIEWS)_tt.lib $(QR_VIEWS)_tt.lib \
  $(foreach level,detector_lane qr_engine,$(foreach corner,ss tt ff,\
  $(HANDOFF_PARTITION_BUILD)/$(level)/reports/7_views_$(corner)_clock.txt))
handoff-taps: TOP_THREADS = $(HANDOFF_THREADS)
handoff-taps:
	@for file in $(HANDOFF_TAP_INPUTS); do \
	  test -f $$file || { echo "FAIL taps: missing $$file"; exit 1; }; \
	done
	$(call top_taps,6_final,SPEF=$(TOP_DIR)/6_final.spef PARTITION_BUILD=$(HANDOFF_PARTITION_BUILD) \
	  PARTITION_TYPICAL_LIBS="$(LANE_VIEWS)_tt.lib $(QR_VIEWS)_tt.lib")

# PORT HOLD
# One corner a session: hold at SS and FF, setup at SS, each at the taps as built and moved
handoff-port-hold:
	@mkdir -p $(HANDOFF_DIR)
	@status=0; \
	for corner in SS FF; do \
	  $(OWN_FLAT) FLAT_CLOCKS=propagated FLAT_CORNER=$$corner FLAT_OUT=$(HANDOFF_DIR)/port_hold_$$corner \
	    $(STA) -no_init -threads $(HANDOFF_THREADS) -exit scripts/port_hold.tcl \
	    > $(HANDOFF_DIR)/port_hold_$$corner.log 2>&1 || status=1; \
	  awk '/^port hold at/ { on = 1 } on || /^FAIL/' $(HANDOFF_DIR)/port_hold_$$corner.log; \
	done; \
	exit $$status

.DEFAULT_GOAL := $(handoff_saved_goal)
