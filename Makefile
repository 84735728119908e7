SIGNOFF := signoff run signoff/yambol_rx.toml

.PHONY: all test check model cases early ci signoff clean

all: place

include flow/flow.mk
include flow/layout_check.mk
include flow/sim_check.mk

# FUNCTION
# the project's test command: lock, design and every bench run on the RTL
test check:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/check

model:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

# CONSTRAINTS ON THE PLACED DATABASE
early: $(FLOW_OUT)/4_place.odb
	$(SIGNOFF) --early $(FLOW_OUT)/4_place.odb --out build/signoff/early

# CI: function, model, flow through placement, floorplan targets, early sign-off
ci: check model flow-check early

# FULL SIGN-OFF
signoff:
	$(SIGNOFF)

clean:
	rm -rf build/flow build/signoff
