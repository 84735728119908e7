SIGNOFF := signoff run signoff/yambol_rx.toml
ATPG_OUT := build/atpg

.PHONY: all test check model cases early ci signoff listen-power power-reports scan-final timing-compare timing-compare-cases handoff clean

all: place

include flow/flow.mk
include flow/layout_check.mk
include flow/sim_check.mk
include flow/handoff.mk
include tb/mbist.mk
include tb/tap_update.mk
include flow/diode_check.mk
include flow/tm2_check.mk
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

# CI: function, model, the MBIST and TAP update benches, flow through placement, floorplan targets,
# early sign-off, the scan chains stitched on the placed design, the TopMetal2 check's inputs, and the
# pattern generator's own tests
ci: check model mbist-fail mbist-sequence-check mbist-cases tap-update tap-update-cases flow-check early chain-check \
  chain-check-cases tm2-check-cases atpg-test

# FULL SIGN-OFF
# The chip is rebuilt to GDS, signed off, and held to the targets that sign-off does not
# measure. Every own check runs even when sign-off fails, and the target fails if either
# failed. The own checks end with the stuck-at patterns and their simulation on the final
# netlist.
OWN_CHECKS := flow-check chain-check chain-check-cases scan-check scan-final gds-check tm2-check tm2-check-cases layout-check layout-check-cases \
  reset-x-check reset-x-cases \
  mbist-fail mbist-sequence-check mbist-cases tap-update tap-update-cases scan-table-check scan-table-cases pin-list-check diode-check \
  diode-check-cases atpg atpg-sim

# Sign-off runs beside the own checks, and the flow's timing is compared with its
# reports once it ends.
signoff: $(FLOW_OUT)/6_final.gds
	@mkdir -p build/signoff; signoff_rc=0; own_rc=0; \
	$(SIGNOFF) -j 6 > build/signoff/yambol_rx.log 2>&1 & signoff_run=$$!; \
	$(MAKE) -k $(OWN_CHECKS) || own_rc=$$?; \
	wait $$signoff_run || signoff_rc=$$?; \
	cat build/signoff/yambol_rx.log; \
	$(MAKE) -k timing-compare timing-compare-cases power-reports || own_rc=$$?; \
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

# POWER AND CLOCK REPORTS
# The clock tree of a database with sign-off's parasitics and power, and the power by
# kind, unit and register of a sign-off folder, for the retrain window and for the
# listening stretch after the last burst, whose power sign-off measures alone.
SIGNOFF_RUN_OUT ?= build/signoff/yambol_rx
LISTEN_OUT := build/signoff/yambol_rx_listen
REPORT_OUT := build/power_reports
CLOCK_REPORT = openroad -exit -no_init -no_splash -threads 2 scripts/clock_tree.tcl
POWER_BREAKDOWN = python3 scripts/power_breakdown.py

listen-power: $(FLOW_OUT)/6_final.gds
	signoff run signoff/yambol_rx_listen.toml --only power -j 2 --out $(LISTEN_OUT) > $(LISTEN_OUT).log 2>&1 || \
	  { tail -20 $(LISTEN_OUT).log; exit 1; }
	tail -3 $(LISTEN_OUT).log

power-reports: listen-power
	mkdir -p $(REPORT_OUT)/clock $(REPORT_OUT)/retrain $(REPORT_OUT)/listen
	CLOCK_DATABASE=$(FLOW_OUT)/6_final.odb CLOCK_OUT=$(REPORT_OUT)/clock \
	  CLOCK_POWER=$(SIGNOFF_RUN_OUT)/power/instances.tsv \
	  CLOCK_SPEF_slow=$(SIGNOFF_RUN_OUT)/parasitics/slow_1p08V_125C.spef \
	  CLOCK_SPEF_typical=$(SIGNOFF_RUN_OUT)/parasitics/typ_1p20V_25C.spef \
	  CLOCK_SPEF_fast=$(SIGNOFF_RUN_OUT)/parasitics/fast_1p32V_m40C.spef \
	  $(CLOCK_REPORT) > $(REPORT_OUT)/clock/clock_tree.log 2>&1 || { tail -20 $(REPORT_OUT)/clock/clock_tree.log; exit 1; }
	for window in retrain listen; do \
	  folder=$(SIGNOFF_RUN_OUT); test $$window = listen && folder=$(LISTEN_OUT); \
	  $(POWER_BREAKDOWN) --instances $$folder/power/instances.tsv --activity $$folder/activity/activity.tcl \
	    --report $$folder/report.json --netlist $(FLOW_OUT)/6_final.v --clock-tree $(REPORT_OUT)/clock/clock_tree.tsv \
	    --out $(REPORT_OUT)/$$window || exit 1; \
	done

clean:
	rm -rf build/flow build/signoff
