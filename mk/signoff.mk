# SIGN-OFF RUNS
# Each run gets its own output folder, because signoff empties the folder it writes to.

SIGNOFF_JOBS ?= 4

.PHONY: signoff-quick signoff-mutants early early-detector_lane early-qr_engine early-pregel_demod

# Function checks of every level, coverage included: the partitions are tested where they stand, by
# the top's bench
signoff-quick:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) \
	    --out build/signoff/$$level.quick || exit 1; \
	done

signoff-mutants:
	$(SIGNOFF) run signoff/pregel_demod.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/pregel_demod.mutants

# Constraints and taps of each level before routing
early: early-detector_lane early-qr_engine early-pregel_demod

early-detector_lane: detector_lane-place
	$(SIGNOFF) run signoff/detector_lane.toml --early build/detector_lane/4_place.odb -j $(SIGNOFF_JOBS) \
	  --out build/signoff/detector_lane.early

early-qr_engine: qr_engine-synth
	$(SIGNOFF) run signoff/qr_engine.toml --early build/qr_engine/1_synth.v -j $(SIGNOFF_JOBS) \
	  --out build/signoff/qr_engine.early

early-pregel_demod: top-synth
	$(SIGNOFF) run signoff/pregel_demod.toml --early build/pregel_demod/1_synth.v -j $(SIGNOFF_JOBS) \
	  --out build/signoff/pregel_demod.early

# WHOLE SIGN-OFF
# Every level from its sources: the partitions to GDS and their views first, since the top's flow
# takes a partition's real views only where they exist when its make starts, then the top, the
# sign-off command at each level, and the own scripts on the final data. The partitions' sign-off
# runs go alongside the top's build, which reads only their views, and end before the top's
# sign-off starts, since the top's levels and IR checks read the partitions' runs of the same GDS.
# A failing level does not stop the others; the target fails at the end.
.PHONY: signoff signoff-pregel_demod
signoff:
	$(MAKE) detector_lane-gds qr_engine-gds
	$(MAKE) views
	@$(MAKE) -k top-gds signoff-detector_lane signoff-qr_engine; parts=$$?; \
	$(MAKE) -k signoff-pregel_demod own-checks; top=$$?; \
	if [ $$parts -ne 0 ] || [ $$top -ne 0 ]; then echo "signoff: a level or an own check failed"; exit 1; fi

signoff-pregel_demod: top-gds
	$(SIGNOFF) run signoff/pregel_demod.toml -j $(SIGNOFF_JOBS) --out build/signoff/pregel_demod
