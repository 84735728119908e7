LAYOUT_DATABASE ?= $(FLOW_OUT)/6_final.odb
LAYOUT_CASE_DATABASE ?= $(LAYOUT_DATABASE)
LAYOUT_OUT := build/layout_check
LAYOUT_RUN = openroad -exit -no_init -no_splash -threads 4

# A SPEF beside the database, one for each corner or one for both, serves when
# none is named.
LAYOUT_SPEF_slow ?= $(firstword $(wildcard $(LAYOUT_DATABASE:.odb=_slow.spef) $(LAYOUT_DATABASE:.odb=.spef)))
LAYOUT_SPEF_fast ?= $(firstword $(wildcard $(LAYOUT_DATABASE:.odb=_fast.spef) $(LAYOUT_DATABASE:.odb=.spef)))

.PHONY: layout-check layout-check-cells layout-check-chains layout-check-clocks-slow layout-check-clocks-fast \
  layout-check-cases

# ROUTED TARGETS
layout-check: layout-check-cells layout-check-chains layout-check-clocks-slow layout-check-clocks-fast

layout-check-cells: $(LAYOUT_DATABASE)
	mkdir -p $(LAYOUT_OUT)
	LAYOUT_DATABASE=$< $(LAYOUT_RUN) scripts/check_layout.tcl -log $(LAYOUT_OUT)/cells.log

layout-check-chains: $(LAYOUT_DATABASE)
	mkdir -p $(LAYOUT_OUT)
	CHAIN_DATABASE=$< $(LAYOUT_RUN) scripts/check_chains.tcl -log $(LAYOUT_OUT)/chains.log

layout-check-clocks-slow layout-check-clocks-fast: layout-check-clocks-%: $(LAYOUT_DATABASE)
	mkdir -p $(LAYOUT_OUT)
	LAYOUT_DATABASE=$< CORNER=$* LAYOUT_SPEF=$(LAYOUT_SPEF_$*) $(LAYOUT_RUN) scripts/check_port_clocks.tcl \
	  -log $(LAYOUT_OUT)/clocks_$*.log

# BAD CASES
# Each case spoils a copy of the database, and the check must fail on the item
# that the case spoils.
LAYOUT_CASES := $(LAYOUT_OUT)/cases
layout_case = LAYOUT_DATABASE=$< $(LAYOUT_RUN) tests/cases/layout_$(1).tcl && \
  ! LAYOUT_DATABASE=$(LAYOUT_CASES)/$(1).odb $(LAYOUT_RUN) scripts/check_layout.tcl > $(LAYOUT_CASES)/$(1).log
layout_chain_case = LAYOUT_DATABASE=$< $(LAYOUT_RUN) tests/cases/layout_$(1).tcl && \
  ! CHAIN_DATABASE=$(LAYOUT_CASES)/$(1).odb $(LAYOUT_RUN) scripts/check_chains.tcl > $(LAYOUT_CASES)/$(1).log

layout-check-cases: $(LAYOUT_CASE_DATABASE)
	mkdir -p $(LAYOUT_CASES)
	$(call layout_case,overfill)
	grep -q "^FAIL utilization " $(LAYOUT_CASES)/overfill.log
	$(call layout_case,hold_cells)
	grep -q "^FAIL hold_buffers " $(LAYOUT_CASES)/hold_cells.log
	grep -q "^FAIL hold_names .*(hold_inverter " $(LAYOUT_CASES)/hold_cells.log
	$(call layout_chain_case,cut_link)
	grep -q "^FAIL chain_3 broken " $(LAYOUT_CASES)/cut_link.log
	grep -q "^FAIL off_chain .* 1 other scan flops" $(LAYOUT_CASES)/cut_link.log
	$(call layout_chain_case,shared_input)
	grep -q "^FAIL chain_4 reaches .* twice, after 0 flops (first on chain 3)" $(LAYOUT_CASES)/shared_input.log
	$(call layout_case,unloaded_buffer)
	grep -q "^FAIL unloaded_outputs 1 instances .*(unloaded_case_buffer (sg13g2_buf_1 X))" $(LAYOUT_CASES)/unloaded_buffer.log
	$(call layout_chain_case,short_chain)
	grep -q "^PASS chain_3 " $(LAYOUT_CASES)/short_chain.log
	grep -q "^FAIL chain_spread " $(LAYOUT_CASES)/short_chain.log
	LAYOUT_DATABASE=$< $(LAYOUT_RUN) tests/cases/layout_late_capture.tcl
	! LAYOUT_DATABASE=$(LAYOUT_CASES)/late_capture.odb CORNER=slow $(LAYOUT_RUN) scripts/check_port_clocks.tcl \
	  > $(LAYOUT_CASES)/late_capture.log
	grep -q "^FAIL skew/adc_capture/slow " $(LAYOUT_CASES)/late_capture.log
	grep -q "^FAIL window/adc_capture/slow .*(u_core.u_adc_capture.beat\[5\]" $(LAYOUT_CASES)/late_capture.log
	! LAYOUT_DATABASE=$< LAYOUT_SDC=tests/cases/layout_tight_budget.sdc CORNER=slow $(LAYOUT_RUN) \
	  scripts/check_port_clocks.tcl > $(LAYOUT_CASES)/tight_budget.log
	grep -q "^FAIL budget/adc_capture/slow " $(LAYOUT_CASES)/tight_budget.log
	grep -q "^FAIL window/forwarded_clock/slow " $(LAYOUT_CASES)/tight_budget.log
