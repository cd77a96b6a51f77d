PYTHON ?= python3

MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)
MODEL_LANE_RTL := rtl/detector_lane/detector_lane.sv

.PHONY: cases model-check precision

# K is taken from the lane's parameter default, so the expected soft bits always follow the RTL
cases:
	@if [ -f $(MODEL_LANE_RTL) ]; then \
	  k=$$(grep -oE 'parameter[[:space:]]+(int[[:space:]]+)?K[[:space:]]*=[[:space:]]*[0-9]+' $(MODEL_LANE_RTL) | head -n 1 | grep -oE '[0-9]+$$'); \
	  if [ -z "$$k" ]; then echo "cases: no default for K in $(MODEL_LANE_RTL)" >&2; exit 1; fi; \
	else \
	  k=8; \
	fi; \
	echo "cases: K = $$k"; \
	$(PYTHON) model/gen_cases.py --k $$k --out tests/cases

model-check:
	$(PYTHON) tests/model/check_model.py

# The precision table follows the lane's K in the same way as the cases
precision:
	@k=$$(grep -oE 'parameter[[:space:]]+(int[[:space:]]+)?K[[:space:]]*=[[:space:]]*[0-9]+' $(MODEL_LANE_RTL) | head -n 1 | grep -oE '[0-9]+$$'); \
	if [ -z "$$k" ]; then echo "precision: no default for K in $(MODEL_LANE_RTL)" >&2; exit 1; fi; \
	echo "precision: K = $$k"; \
	$(PYTHON) tests/model/precision.py --k $$k

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
