# OWN SIGN-OFF SCRIPTS
# What the sign-off command does not measure. Each target prints its figures and a PASS or FAIL
# line, and fails when an input is missing. The inputs are the final files of every level.
# OWN_STAGE=placed takes the placed databases instead, with netlists and placement-estimated
# parasitics written by own-placed-inputs, and every figure from them is an estimate.

own_saved_goal := $(.DEFAULT_GOAL)

OWN_DIR := build/own
OWN_STAGE ?= final
OWN_PYTHON ?= python3
OWN_THREADS ?= 4
STA ?= sta
OPENROAD ?= openroad

ifeq ($(OWN_STAGE),placed)
OWN_TOP_DB ?= build/pregel_demod/3_place.odb
OWN_LANE_DB ?= build/detector_lane/4_place.odb
OWN_QR_DB ?= build/qr_engine/4_place.odb
own_netlist = $(OWN_DIR)/placed/$(1).v
own_spef = $(OWN_DIR)/placed/$(1).spef
OWN_CLOCKS ?= ideal
else
OWN_TOP_DB ?= build/pregel_demod/6_final.odb
OWN_LANE_DB ?= build/detector_lane/6_final.odb
OWN_QR_DB ?= build/qr_engine/6_final.odb
own_netlist = build/$(1)/6_final.v
own_spef = build/$(1)/6_final.spef
OWN_CLOCKS ?= propagated
endif

OWN_TOP_NETLIST ?= $(call own_netlist,pregel_demod)
OWN_LANE_NETLIST ?= $(call own_netlist,detector_lane)
OWN_QR_NETLIST ?= $(call own_netlist,qr_engine)
OWN_TOP_SPEF ?= $(call own_spef,pregel_demod)
OWN_LANE_SPEF ?= $(call own_spef,detector_lane)
OWN_QR_SPEF ?= $(call own_spef,qr_engine)

OWN_DBS = OWN_TOP_DB=$(OWN_TOP_DB) OWN_LANE_DB=$(OWN_LANE_DB) OWN_QR_DB=$(OWN_QR_DB)
OWN_FLAT = FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_LANE_NETLIST=$(OWN_LANE_NETLIST) \
  FLAT_QR_NETLIST=$(OWN_QR_NETLIST) FLAT_TOP_SPEF=$(OWN_TOP_SPEF) FLAT_LANE_SPEF=$(OWN_LANE_SPEF) \
  FLAT_QR_SPEF=$(OWN_QR_SPEF) FLAT_CLOCKS=$(OWN_CLOCKS)
OWN_CHECKS := own-scan-shift own-flat-timing own-clock-skew own-hold-buffers own-slvt own-power \
  own-ir own-utilization own-coverage

.PHONY: own-checks own-placed-inputs own-placed-top own-scan-shift-top own-cell-models $(OWN_CHECKS)

# Every check runs, and the target fails at the end if any of them failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check OWN_STAGE=$(OWN_STAGE) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# PLACED INPUTS
own-placed-inputs:
	@mkdir -p $(OWN_DIR)/placed
	for level in detector_lane qr_engine; do \
	  PLACED_DB=build/$$level/4_place.odb PLACED_LIBS="" PLACED_OUT=$(OWN_DIR)/placed/$$level \
	    $(OPENROAD) -no_init -threads 4 -exit scripts/placed_inputs.tcl > $(OWN_DIR)/placed/$$level.log 2>&1 \
	    || { tail -5 $(OWN_DIR)/placed/$$level.log; exit 1; }; \
	done
	PLACED_DB=build/pregel_demod/3_place.odb PLACED_OUT=$(OWN_DIR)/placed/pregel_demod \
	  PLACED_LIBS="build/views/detector_lane/detector_lane_ss.lib build/views/qr_engine/qr_engine_ss.lib" \
	  $(OPENROAD) -no_init -threads 4 -exit scripts/placed_inputs.tcl > $(OWN_DIR)/placed/pregel_demod.log 2>&1 \
	  || { tail -5 $(OWN_DIR)/placed/pregel_demod.log; exit 1; }

# SCAN SHIFT
# Icarus with the kit's cell functions. Verilator was not used, because its build of the kit's
# flop primitives lets a flop take the value that its neighbour captures on the same edge.
# Each level runs two simulations at once, each on the whole netlist with half of the chains.
OWN_CELLS := $(OWN_DIR)/asap7_cells.v
OWN_SCAN_JOBS := 2
own-cell-models:
	@mkdir -p $(OWN_DIR)
	$(OWN_PYTHON) scripts/cell_models.py --out $(OWN_CELLS)

own-scan-shift: own-cell-models
	@status=0; \
	$(OWN_PYTHON) scripts/scan_shift.py --top detector_lane --netlist $(OWN_LANE_NETLIST) --chains 4 \
	  --models $(OWN_CELLS) tests/models/fakeram_256x128.v --jobs $(OWN_SCAN_JOBS) \
	  --out $(OWN_DIR)/scan_detector_lane || status=1; \
	$(OWN_PYTHON) scripts/scan_shift.py --top qr_engine --netlist $(OWN_QR_NETLIST) --chains 4 \
	  --models $(OWN_CELLS) --jobs $(OWN_SCAN_JOBS) --out $(OWN_DIR)/scan_qr_engine || status=1; \
	$(OWN_PYTHON) scripts/scan_shift.py --top pregel_demod --chains 24 \
	  --netlist $(OWN_TOP_NETLIST) $(OWN_LANE_NETLIST) $(OWN_QR_NETLIST) \
	  --models $(OWN_CELLS) tests/models/fakeram_256x128.v tests/models/fakeram7_2048x39.v \
	  --jobs $(OWN_SCAN_JOBS) --out $(OWN_DIR)/scan_pregel_demod || status=1; \
	exit $$status

# The top's own chains 20 to 23 alone, with the partitions as empty shells, which no top chain
# enters
own-scan-shift-top: own-cell-models
	$(OWN_PYTHON) scripts/scan_shift.py --top pregel_demod --chains 24 --only 20 21 22 23 \
	  --stub detector_lane qr_engine --netlist $(OWN_TOP_NETLIST) \
	  --models $(OWN_CELLS) tests/models/fakeram7_2048x39.v --jobs $(OWN_SCAN_JOBS) \
	  --out $(OWN_DIR)/scan_pregel_demod_top

# The top's placed netlist alone, on whatever partition views the top's flow used
own-placed-top:
	@mkdir -p $(OWN_DIR)/placed
	PLACED_DB=build/pregel_demod/3_place.odb PLACED_OUT=$(OWN_DIR)/placed/pregel_demod \
	  PLACED_LIBS="$(LANE_LIB) $(QR_LIB)" \
	  $(OPENROAD) -no_init -threads 4 -exit scripts/placed_inputs.tcl > $(OWN_DIR)/placed/pregel_demod.log 2>&1 \
	  || { tail -5 $(OWN_DIR)/placed/pregel_demod.log; exit 1; }

# FLAT TIMING
# One corner and mode a session: functional setup and hold at SS and hold at FF, shift setup and
# hold at both
own-flat-timing:
	@mkdir -p $(OWN_DIR)
	@status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    $(OWN_FLAT) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(OWN_DIR)/flat_$${mode}_$$corner \
	      $(STA) -no_init -threads $(OWN_THREADS) -exit scripts/flat_timing.tcl > $(OWN_DIR)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	    awk '/^flat timing at/ { on = 1 } on || /^FAIL/' $(OWN_DIR)/flat_$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

# CLOCK SKEW AND INSERTION
own-clock-skew:
	@mkdir -p $(OWN_DIR)
	@status=0; \
	for corner in SS TT FF; do \
	  $(OWN_FLAT) FLAT_CLOCKS=propagated FLAT_CORNER=$$corner FLAT_OUT=$(OWN_DIR)/skew_$$corner \
	    $(STA) -no_init -threads $(OWN_THREADS) -exit scripts/clock_skew.tcl > $(OWN_DIR)/skew_$$corner.log 2>&1 || status=1; \
	  awk '/^clock skew at/ { on = 1 } on || /^FAIL/' $(OWN_DIR)/skew_$$corner.log; \
	done; \
	exit $$status

# CELL SHARES
own-hold-buffers:
	$(OWN_DBS) $(OPENROAD) -no_init -exit scripts/hold_buffers.tcl

own-slvt:
	$(OWN_DBS) $(OPENROAD) -no_init -exit scripts/slvt_share.tcl

# IDLE AND FULL-LOAD POWER
# The bench's workload and idle runs on the RTL give the activity of every register, which is set
# on the register outputs of the assembled netlist, and the timer propagates it through the logic.
# A gate-level run of the whole top was not made: the kit's flop models need Icarus, too slow at
# about 570,000 cells.
OWN_POWER := $(OWN_DIR)/power
OWN_BENCH_RTL := $(wildcard rtl/*/*_pkg.sv) \
  $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv rtl/qr_engine/*.sv rtl/detector_lane/*.sv rtl/top/*.sv)) \
  $(wildcard tests/models/*.v)

$(OWN_POWER)/obj/Vpower_tb: scripts/power_tb.sv tb/pregel_demod_tb.sv $(OWN_BENCH_RTL)
	@mkdir -p $(OWN_POWER)
	TMPDIR=/tmp verilator --binary --timing --trace-saif --trace-max-array 65536 --trace-max-width 65536 \
	  -Wno-fatal --timescale 1ns/1ps -j 2 --top-module power_tb --Mdir $(OWN_POWER)/obj -o Vpower_tb \
	  scripts/power_tb.sv tb/pregel_demod_tb.sv $(OWN_BENCH_RTL) > $(OWN_POWER)/build.log 2>&1 \
	  || { tail -20 $(OWN_POWER)/build.log; exit 1; }

own-power: $(OWN_POWER)/obj/Vpower_tb
	@for file in $(OWN_TOP_NETLIST) $(OWN_LANE_NETLIST) $(OWN_QR_NETLIST); do \
	  test -f $$file || { echo "FAIL power: missing $$file"; exit 1; }; \
	done
	@for run in workload idle; do \
	  $(OWN_POWER)/obj/Vpower_tb +test=$$run +period_ns=0.941 +activity=$(OWN_POWER)/$$run.saif \
	    > $(OWN_POWER)/$$run.log 2>&1; \
	  grep -q '^BENCH PASS' $(OWN_POWER)/$$run.log || { echo "FAIL power: the $$run run failed"; exit 1; }; \
	  $(OWN_PYTHON) scripts/saif_activity.py --saif $(OWN_POWER)/$$run.saif --out $(OWN_POWER)/$$run.tcl \
	    --netlist $(OWN_TOP_NETLIST) $(OWN_LANE_NETLIST) $(OWN_QR_NETLIST) || exit 1; \
	done
	@$(OWN_FLAT) FLAT_CORNER=TT FLAT_OUT=$(OWN_POWER)/tt POWER_WORKLOAD=$(OWN_POWER)/workload.tcl \
	  POWER_IDLE=$(OWN_POWER)/idle.tcl $(STA) -no_init -threads $(OWN_THREADS) -exit scripts/power.tcl > $(OWN_POWER)/tt.log 2>&1; \
	status=$$?; awk '/^power at/ { on = 1 } on || /^FAIL/' $(OWN_POWER)/tt.log; exit $$status

# IR DROP OF THE TOP
# From the chip's contact points, with the partitions' current along their supply straps and the
# top's cells at the workload's activity. The contact points must be those of the committed
# sign-off configuration, regenerated here from the top's database.
OWN_IR := $(OWN_DIR)/ir
own-ir:
	@mkdir -p $(OWN_IR)
	@test -f $(OWN_POWER)/workload.saif || { echo "FAIL ir: no workload activity, run own-power first"; exit 1; }
	@CONTACT_DB=$(OWN_TOP_DB) CONTACT_OUT=$(OWN_IR)/sources.toml $(OPENROAD) -no_init -exit \
	  flow/pregel_demod/contact_points.tcl > $(OWN_IR)/sources.log 2>&1 || { tail -5 $(OWN_IR)/sources.log; exit 1; }
	@cmp -s $(OWN_IR)/sources.toml signoff/pregel_demod.sources.toml || \
	  { echo "FAIL ir: signoff/pregel_demod.sources.toml differs from the top's straps"; exit 1; }
	@$(OWN_PYTHON) scripts/saif_activity.py --saif $(OWN_POWER)/workload.saif --out $(OWN_IR)/workload.tcl \
	  --netlist $(OWN_TOP_NETLIST) > $(OWN_IR)/activity.log || { cat $(OWN_IR)/activity.log; exit 1; }
	@IR_DB=$(OWN_TOP_DB) IR_SPEF=$(OWN_TOP_SPEF) IR_ACTIVITY=$(OWN_IR)/workload.tcl \
	  IR_SOURCES=signoff/pregel_demod.sources.toml IR_OUT=$(OWN_IR) \
	  $(OPENROAD) -no_init -threads 2 -exit scripts/top_ir.tcl > $(OWN_IR)/ir.log 2>&1; status=$$?; \
	  grep -E "^(VDD|VSS|PASS|FAIL)|mW an instance" $(OWN_IR)/ir.log; \
	  grep -q "^PASS ir" $(OWN_IR)/ir.log && [ $$status -eq 0 ] || { tail -5 $(OWN_IR)/ir.log; exit 1; }

# UTILIZATION AND CHANNELS
# The partitions are held to their floorplan targets on the placed database, before the tree and
# hold buffers, and the final figure is reported beside it. The top's channels are checked here.
own-utilization:
	@status=0; \
	FLOW_LEVEL=detector_lane FLOOR_DB=build/detector_lane/4_place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl || status=1; \
	FLOW_LEVEL=detector_lane FLOOR_DB=$(OWN_LANE_DB) FLOOR_REPORT_ONLY=1 $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl || status=1; \
	FLOW_LEVEL=qr_engine FLOOR_DB=build/qr_engine/4_place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl || status=1; \
	FLOW_LEVEL=qr_engine FLOOR_DB=$(OWN_QR_DB) FLOOR_REPORT_ONLY=1 $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl || status=1; \
	OWN_TOP_DB=$(OWN_TOP_DB) $(OPENROAD) -no_init -exit scripts/top_channels.tcl || status=1; \
	exit $$status

# COVERAGE
own-coverage:
	@status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only coverage -j $(SIGNOFF_JOBS) \
	    --out build/signoff_coverage_$$level > build/signoff_coverage_$$level.log 2>&1; \
	  tail -1 build/signoff_coverage_$$level.log; \
	  $(OWN_PYTHON) scripts/coverage_figures.py $$level build/signoff_coverage_$$level || status=1; \
	done; \
	exit $$status

.DEFAULT_GOAL := $(own_saved_goal)
