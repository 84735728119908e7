SIGNOFF := signoff run signoff/yambol_rx.toml
ATPG_OUT := build/atpg

.PHONY: all test check model cases early ci signoff scan-final timing-compare timing-compare-cases handoff clean

all: place

include flow/flow.mk
include flow/layout_check.mk
include flow/sim_check.mk
include flow/handoff.mk
include tb/mbist.mk
include flow/diode_check.mk
include atpg/atpg.mk
include atpg/sim.mk

# FUNCTION
# the project's test command: lock, design, every bench run on the RTL, mutants and coverage
test check:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/check

model:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

# CONSTRAINTS ON THE PLACED DATABASE
early: $(FLOW_OUT)/4_place.odb
	$(SIGNOFF) --early $(FLOW_OUT)/4_place.odb --out build/signoff/early

# CI: function, model, the MBIST bench, flow through placement, floorplan targets, early sign-off
# and the pattern generator's own tests
ci: check model mbist-fail mbist-sequence-check mbist-cases flow-check early atpg-test

# FULL SIGN-OFF
# The chip is rebuilt to GDS, signed off, and held to the targets that sign-off does not
# measure. Every own check runs even when sign-off fails, and the target fails if either
# failed. The own checks end with the stuck-at patterns and their simulation on the final
# netlist.
OWN_CHECKS := flow-check scan-check scan-final gds-check layout-check layout-check-cases reset-x-check reset-x-cases \
  mbist-fail mbist-sequence-check mbist-cases scan-table-check scan-table-cases pin-list-check diode-check \
  diode-check-cases atpg atpg-sim

# Sign-off runs beside the own checks, and the flow's timing is compared with its
# reports once it ends.
signoff: $(FLOW_OUT)/6_final.gds
	@mkdir -p build/signoff; signoff_rc=0; own_rc=0; \
	$(SIGNOFF) -j 6 --record > build/signoff/yambol_rx.log 2>&1 & signoff_run=$$!; \
	$(MAKE) -k $(OWN_CHECKS) || own_rc=$$?; \
	wait $$signoff_run || signoff_rc=$$?; \
	cat build/signoff/yambol_rx.log; \
	$(MAKE) -k timing-compare timing-compare-cases || own_rc=$$?; \
	echo "sign-off exit $$signoff_rc, own checks exit $$own_rc"; \
	test $$signoff_rc -eq 0 -a $$own_rc -eq 0

# The shift simulation flushes every chain of the final netlist.
scan-final: $(FLOW_OUT)/6_final.odb
	$(SCAN_SHIFT) --netlist $(FLOW_OUT)/6_final.v --out $(SCAN_OUT)/final

# FLOW AGAINST SIGN-OFF
# The flow's routed timing must read as sign-off's within 2% of the core period at the
# 20 worst setup and hold endpoints of the functional mode.
SIGNOFF_TIMING := build/signoff/yambol_rx/timing/func
COMPARE_TIMING = python3 scripts/compare_timing.py
COMPARE_CASES = tests/cases/compare_timing

timing-compare:
	mkdir -p build/signoff
	$(COMPARE_TIMING) --signoff-slow $(SIGNOFF_TIMING)/slow_1p08V_125C/sta.tsv \
	  --signoff-fast $(SIGNOFF_TIMING)/fast_1p32V_m40C/sta.tsv --flow-slow $(FLOW_OUT)/6_final_slow_endpoints.tsv \
	  --flow-fast $(FLOW_OUT)/6_final_fast_endpoints.tsv --table build/signoff/timing_compare.rst

timing-compare-cases:
	mkdir -p build/signoff
	$(COMPARE_TIMING) --signoff-slow $(COMPARE_CASES)_signoff_slow.tsv --signoff-fast $(COMPARE_CASES)_signoff_fast.tsv \
	  --flow-slow $(COMPARE_CASES)_flow_slow.tsv --flow-fast $(COMPARE_CASES)_flow_fast.tsv
	! $(COMPARE_TIMING) --signoff-slow $(COMPARE_CASES)_signoff_slow.tsv --signoff-fast $(COMPARE_CASES)_signoff_fast.tsv \
	  --flow-slow $(COMPARE_CASES)_flow_slow_optimistic.tsv --flow-fast $(COMPARE_CASES)_flow_fast.tsv \
	  > build/signoff/timing_compare_optimistic.log
	grep -q "^FAIL 1 endpoints" build/signoff/timing_compare_optimistic.log

clean:
	rm -rf build/flow build/signoff
