MBIST_OUT := build/mbist_tb
MBIST_TIMEOUT ?= 60
MBIST_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MBIST_MODELS = $(MBIST_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(MBIST_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(MBIST_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(MBIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(MBIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(MBIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
MBIST_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MBIST_SEQUENCE = python3 scripts/mbist_sequence.py
SCAN_TABLE = python3 scripts/scan_table.py
SCAN_TABLE_CHAINS ?= $(FLOW_OUT)/4_scan_chains.txt
SCAN_TABLE_DEF ?= $(FLOW_OUT)/6_final.def

.PHONY: mbist-fail mbist-sequence mbist-sequence-check mbist-cases scan-table scan-table-check scan-table-cases

# BUILD
# The SRAM models are taken in their FUNCTIONAL form, without timing checks.
# Icarus says once for each ifnone path of the cell models that it ignores it,
# and any other message stops the build.
$(MBIST_OUT)/mbist_tb.vvp: tb/mbist_tb.sv design.json $(MBIST_RTL)
	@test -n "$(PDK_ROOT)" || { echo "FAIL mbist: PDK_ROOT is not set"; exit 1; }
	@for model in $(MBIST_MODELS); do test -s $$model || { echo "FAIL mbist: no model $$model"; exit 1; }; done
	mkdir -p $(MBIST_OUT)
	iverilog -g2012 -DFUNCTIONAL -o $@.new -s mbist_tb tb/mbist_tb.sv $(MBIST_MODELS) $(MBIST_RTL) \
	  > $(MBIST_OUT)/compile.log 2>&1 || { cat $(MBIST_OUT)/compile.log; exit 1; }
	! grep -v 'sorry: ifnone with an edge-sensitive path is not supported' $(MBIST_OUT)/compile.log
	mv $@.new $@

# A run passes when its last verdict line is BENCH PASS and no line says BENCH FAIL.
mbist_passed = tail -n 1 $(1) | grep -q '^BENCH PASS$$' && ! grep -q '^BENCH FAIL' $(1)

# RUNS
mbist-fail: $(MBIST_OUT)/mbist_tb.vvp
	timeout $(MBIST_TIMEOUT) vvp -n $< +test=fail > $(MBIST_OUT)/fail.log 2>&1
	cat $(MBIST_OUT)/fail.log
	$(call mbist_passed,$(MBIST_OUT)/fail.log)

$(MBIST_OUT)/sequence.log: $(MBIST_OUT)/mbist_tb.vvp
	timeout $(MBIST_TIMEOUT) vvp -n $< +test=sequence > $@.new 2>&1
	grep -E '^(FIGURE|BENCH)' $@.new
	$(call mbist_passed,$@.new)
	mv $@.new $@

mbist-sequence: $(MBIST_OUT)/sequence.log
	$(MBIST_SEQUENCE) $<

mbist-sequence-check: $(MBIST_OUT)/sequence.log
	$(MBIST_SEQUENCE) $< --check

# BAD CASES
# The fail run must fail when nothing is spoiled, at every macro, and the
# table comparison must fail on a copy with one TDO value changed.
mbist-cases: $(MBIST_OUT)/mbist_tb.vvp $(MBIST_OUT)/sequence.log
	timeout $(MBIST_TIMEOUT) vvp -n $< +test=fail +inject=none > $(MBIST_OUT)/no_fault.log 2>&1
	tail -n 1 $(MBIST_OUT)/no_fault.log | grep -q '^BENCH FAIL 8 checks failed$$'
	test $$(grep -c '^BENCH FAIL u_.* (not injected): done 1, fail bits 00000000' $(MBIST_OUT)/no_fault.log) -eq 8
	! $(MBIST_SEQUENCE) $(MBIST_OUT)/sequence.log --check --doc tests/cases/mbist_sequence_tampered.rst \
	  > $(MBIST_OUT)/tampered.log
	grep -q '^-456 .* Shift-DR .* 0  *H  *bit 8$$' $(MBIST_OUT)/tampered.log
	grep -q '^+456 .* Shift-DR .* 0  *L  *bit 8$$' $(MBIST_OUT)/tampered.log
	grep -q '^FAIL mbist_sequence tests/cases/mbist_sequence_tampered.rst differs' $(MBIST_OUT)/tampered.log
	@echo "mbist-cases: both checks fail on their bad input"

# SCAN TABLE OF THE TEST NOTES
# SCAN_TABLE_RUN names the run that made the chain file and DEF.
scan-table:
	$(SCAN_TABLE) --chains $(SCAN_TABLE_CHAINS) --def $(SCAN_TABLE_DEF) --run "$(SCAN_TABLE_RUN)"

scan-table-check:
	$(SCAN_TABLE) --chains $(SCAN_TABLE_CHAINS) --def $(SCAN_TABLE_DEF) --check

# A chain file that lists fewer flops than a chain's length must stop the
# script, and the comparison must fail on a copy of the table with chain 5
# two flops short.
scan-table-cases:
	mkdir -p $(MBIST_OUT)
	! $(SCAN_TABLE) --chains tests/cases/scan_table_short_chain.txt --def /dev/null --check \
	  > $(MBIST_OUT)/scan_table_short_chain.log
	grep -q '^FAIL scan_table chain 3 lists 2 flops against length 3$$' $(MBIST_OUT)/scan_table_short_chain.log
	! $(SCAN_TABLE) --chains $(SCAN_TABLE_CHAINS) --def $(SCAN_TABLE_DEF) --check \
	  --doc tests/cases/scan_table_tampered.rst > $(MBIST_OUT)/scan_table_tampered.log
	grep -q '^-5 .* 579  *579 ' $(MBIST_OUT)/scan_table_tampered.log
	grep -q '^FAIL scan_table tests/cases/scan_table_tampered.rst differs' $(MBIST_OUT)/scan_table_tampered.log
	@echo "scan-table-cases: the script fails on both bad inputs"
