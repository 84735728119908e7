# TOPMETAL2 SPACE BESIDE WIDE LINES
# The kit's TM2.bR on the final GDS, which sign-off's drc check does not report.
TM2_GDS ?= $(FLOW_OUT)/6_final.gds
TM2_OUT := build/tm2_check
TM2_CHECK = klayout -b -r scripts/tm2_spacing.drc

.PHONY: tm2-check tm2-check-cases

tm2-check: $(TM2_GDS)
	mkdir -p $(TM2_OUT)
	$(TM2_CHECK) -rd input=$(abspath $<) -rd top_cell=$(GDS_TOP) -rd report=$(abspath $(TM2_OUT))/yambol_rx.lyrdb \
	  > $(TM2_OUT)/yambol_rx.log 2>&1 || { cat $(TM2_OUT)/yambol_rx.log; exit 1; }
	cat $(TM2_OUT)/yambol_rx.log

# Two rails of 10 um, 2 um apart over 200 um, as the ring's sides stood with 2 um between
# them, must fail on TM2.bR at the middle of their run, and pass at 5 um.
tm2-check-cases:
	mkdir -p $(TM2_OUT)/cases
	klayout -b -r tests/cases/tm2_ring_spacing.py -rd output=$(TM2_OUT)/cases/ring_5um.gds -rd space=5.0
	$(TM2_CHECK) -rd input=$(abspath $(TM2_OUT))/cases/ring_5um.gds -rd top_cell=tm2_case \
	  -rd report=$(abspath $(TM2_OUT))/cases/ring_5um.lyrdb > $(TM2_OUT)/cases/ring_5um.log 2>&1
	grep -q "^PASS TM2.bR: 0 markers in tm2_case" $(TM2_OUT)/cases/ring_5um.log
	klayout -b -r tests/cases/tm2_ring_spacing.py -rd output=$(TM2_OUT)/cases/ring_spacing.gds -rd space=2.0
	! $(TM2_CHECK) -rd input=$(abspath $(TM2_OUT))/cases/ring_spacing.gds -rd top_cell=tm2_case \
	  -rd report=$(abspath $(TM2_OUT))/cases/ring_spacing.lyrdb > $(TM2_OUT)/cases/ring_spacing.log 2>&1
	grep -q "^FAIL TM2.bR: space under 5.0 um over 200.00 um at (100.00, 11.00) in tm2_case" $(TM2_OUT)/cases/ring_spacing.log
	grep -q "<category>'TM2.bR'</category>" $(TM2_OUT)/cases/ring_spacing.lyrdb
