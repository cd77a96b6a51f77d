PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := detector_lane qr_engine pregel_demod

.PHONY: all ci test clean cases-check design-check unit-top unit-lane-hold

all: ci

-include mk/model.mk
-include mk/flow.mk
-include mk/flow_top.mk
-include mk/bench.mk
include mk/signoff.mk
-include mk/own.mk
-include mk/handoff.mk

# CI SET
ci: model-check cases-check design-check unit-top unit-lane-hold signoff-quick signoff-mutants ci-flow early check-floorplan mode-timing

test: ci

clean:
	rm -rf build/*

# The committed cases must be what the model writes for the lane's K
cases-check: cases
	git diff --exit-code --stat tests/cases

# design.json and designs/*.json must list the RTL as it stands
design-check:
	$(PYTHON) scripts/design_json.py
	git diff --exit-code --stat design.json designs

# The top's smoke test counts the gated clocks' edges while idle, which the bench cannot see, and
# the handshake test checks the crossing words across core resets through the hierarchy
unit-top:
	tests/unit/top/run.sh

# The lane held at almost every beat by a slow credit return, which the bench's cases reach only in
# part
unit-lane-hold:
	tests/unit/detector_lane/hold.sh
