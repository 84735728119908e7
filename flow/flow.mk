FLOW_OUT ?= build/flow
FLOW_RTL ?= $(wildcard rtl/*.v) $(FLOW_EXTRA_RTL)
FLOW_SDC := constraints/func.sdc constraints/functional.sdc constraints/board.sdc constraints/asynchronous.sdc
FLOW_REPAIR_SDC := $(FLOW_SDC) constraints/flow.sdc
FLOW_SETTINGS := flow/settings.tcl
FLOW_RC := flow/rc.tcl
OPENROAD_RUN = openroad -exit -no_init -no_splash -threads 8
OPENROAD_TREE_RUN = openroad -exit -no_init -no_splash -threads 4
PLACE_TIMING_REPAIR ?= 1
POWER_ACTIVITY ?=
export FLOW_OUT FLOW_RTL PLACE_TIMING_REPAIR

.PHONY: synth floorplan pdn place cts cts-power groute droute eco final place-picture route-picture flow-check flow-clean scan scan-check FORCE

# CONTENT STAMPS
# Each stage depends on a stamp that is rewritten only when the content of its
# inputs changes, so a fresh checkout, whose files all have new dates, reuses
# the stages that a kept build folder already holds.
STAMPS := $(FLOW_OUT)/stamps

define content_stamp
$(STAMPS)/$(1).sha256: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,$(FLOW_RTL) flow/synth.tcl $(FLOW_SETTINGS)))
$(eval $(call content_stamp,floorplan,flow/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_SDC)))
$(eval $(call content_stamp,pdn,flow/pdn.tcl $(FLOW_SETTINGS)))
$(eval $(call content_stamp,place,flow/place.tcl flow/diodes.tcl flow/repair.tcl $(FLOW_SETTINGS) $(FLOW_RC) $(FLOW_SDC)))
$(eval $(call content_stamp,cts,flow/cts.tcl flow/clock_gates.tcl flow/diodes.tcl flow/repair.tcl flow/cts_hold.tcl flow/corner_timing.tcl $(FLOW_SETTINGS) $(FLOW_RC) $(FLOW_REPAIR_SDC)))
$(eval $(call content_stamp,power_estimate,flow/power_estimate.tcl $(FLOW_SETTINGS) $(FLOW_RC)))
$(eval $(call content_stamp,groute,flow/route.tcl flow/diodes.tcl flow/repair.tcl flow/corner_timing.tcl $(FLOW_SETTINGS) $(FLOW_RC) $(FLOW_REPAIR_SDC)))
$(eval $(call content_stamp,scan,flow/scan.tcl $(FLOW_SETTINGS)))
$(eval $(call content_stamp,droute,flow/droute.tcl $(FLOW_SETTINGS)))
$(eval $(call content_stamp,antenna,flow/antenna.tcl $(FLOW_SETTINGS)))
$(eval $(call content_stamp,eco,flow/eco.tcl flow/diodes.tcl flow/extract.tcl $(FLOW_SETTINGS) $(FLOW_RC) $(FLOW_REPAIR_SDC)))
$(eval $(call content_stamp,final,flow/final.tcl flow/corner_timing.tcl $(FLOW_SETTINGS) $(FLOW_RC) $(FLOW_SDC)))

synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
pdn: $(FLOW_OUT)/3_pdn.odb
place: $(FLOW_OUT)/4_place.odb
cts: $(FLOW_OUT)/5_cts.odb
groute: $(FLOW_OUT)/6_groute.odb
droute: $(FLOW_OUT)/6_route.odb
eco: $(FLOW_OUT)/6_eco.odb
final: $(FLOW_OUT)/6_final.odb

$(FLOW_OUT)/1_synth.v: $(STAMPS)/synth.sha256
	mkdir -p $(FLOW_OUT)
	yosys -q -c flow/synth.tcl -l $(FLOW_OUT)/1_synth.log

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/1_synth.v $(STAMPS)/floorplan.sha256
	$(OPENROAD_RUN) flow/floorplan.tcl -log $(FLOW_OUT)/2_floorplan.log

$(FLOW_OUT)/3_pdn.odb: $(FLOW_OUT)/2_floorplan.odb $(STAMPS)/pdn.sha256
	$(OPENROAD_RUN) flow/pdn.tcl -log $(FLOW_OUT)/3_pdn.log

$(FLOW_OUT)/4_place.odb: $(FLOW_OUT)/3_pdn.odb $(STAMPS)/place.sha256
	$(OPENROAD_RUN) flow/place.tcl -log $(FLOW_OUT)/4_place.log

# The output bus and the out_clk registers are judged with one corner loaded.
$(FLOW_OUT)/5_cts.odb: $(FLOW_OUT)/4_scan.odb $(STAMPS)/cts.sha256
	$(OPENROAD_TREE_RUN) flow/cts.tcl -log $(FLOW_OUT)/5_cts.log
	$(OPENROAD_TREE_RUN) flow/cts_hold.tcl -log $(FLOW_OUT)/5_cts_hold.log
	STAGE=5_cts CORNER=slow $(OPENROAD_TREE_RUN) flow/corner_timing.tcl -log $(FLOW_OUT)/5_cts_slow.log
	STAGE=5_cts CORNER=fast $(OPENROAD_TREE_RUN) flow/corner_timing.tcl -log $(FLOW_OUT)/5_cts_fast.log

# POWER ESTIMATE
# The tree's power on the placement's parasitics, at the typical corner, with the
# activity of POWER_ACTIVITY where it is given.
cts-power: $(FLOW_OUT)/5_cts_power.rpt

$(FLOW_OUT)/5_cts_power.rpt: $(FLOW_OUT)/5_cts.odb $(STAMPS)/power_estimate.sha256
	STAGE=5_cts POWER_ACTIVITY=$(POWER_ACTIVITY) $(OPENROAD_TREE_RUN) flow/power_estimate.tcl -log $(FLOW_OUT)/5_cts_power.log

$(FLOW_OUT)/6_groute.odb: $(FLOW_OUT)/5_cts.odb $(STAMPS)/groute.sha256 | $(FLOW_OUT)/5_cts_power.rpt
	$(OPENROAD_TREE_RUN) flow/route.tcl -log $(FLOW_OUT)/6_groute.log
	STAGE=6_groute CORNER=slow $(OPENROAD_TREE_RUN) flow/corner_timing.tcl -log $(FLOW_OUT)/6_groute_slow.log
	STAGE=6_groute CORNER=fast $(OPENROAD_TREE_RUN) flow/corner_timing.tcl -log $(FLOW_OUT)/6_groute_fast.log

$(FLOW_OUT)/6_1_route.odb: $(FLOW_OUT)/6_groute.odb $(STAMPS)/droute.sha256
	$(OPENROAD_RUN) flow/droute.tcl -log $(FLOW_OUT)/6_1_route.log

$(FLOW_OUT)/6_route.odb: $(FLOW_OUT)/6_1_route.odb $(STAMPS)/antenna.sha256
	$(OPENROAD_RUN) flow/antenna.tcl -log $(FLOW_OUT)/6_route.log

# ECO rounds on the routed database, each timed on sign-off's parasitics from an
# extraction of its own, until a round finds nothing to repair.
ECO_ROUNDS := 1 2 3

$(FLOW_OUT)/6_eco.odb: $(FLOW_OUT)/6_route.odb $(STAMPS)/eco.sha256
	cp $(FLOW_OUT)/6_route.odb $(FLOW_OUT)/6_eco_0.odb
	rm -f $(FLOW_OUT)/6_eco_*.clean
	for round in $(ECO_ROUNDS); do \
	  previous=6_eco_$$((round - 1)); \
	  STAGE=$$previous $(OPENROAD_RUN) flow/extract.tcl -log $(FLOW_OUT)/$${previous}_extract.log || exit 1; \
	  ECO_IN=$$previous ECO_OUT=6_eco_$$round $(OPENROAD_RUN) flow/eco.tcl -log $(FLOW_OUT)/6_eco_$$round.log || exit 1; \
	  last=6_eco_$$round; \
	  test -e $(FLOW_OUT)/6_eco_$$round.clean && break; \
	done; \
	cp $(FLOW_OUT)/$$last.odb $@

$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/6_eco.odb $(STAMPS)/final.sha256
	$(OPENROAD_RUN) flow/final.tcl -log $(FLOW_OUT)/6_final.log
	STAGE=6_final CORNER=slow $(OPENROAD_TREE_RUN) flow/corner_timing.tcl -log $(FLOW_OUT)/6_final_slow.log
	STAGE=6_final CORNER=fast $(OPENROAD_TREE_RUN) flow/corner_timing.tcl -log $(FLOW_OUT)/6_final_fast.log

place-picture: $(FLOW_OUT)/4_place.png

$(FLOW_OUT)/4_place.png: $(FLOW_OUT)/4_place.odb flow/picture.py
	python3 flow/picture.py $(FLOW_OUT)/4_place.def $@

route-picture: $(FLOW_OUT)/6_final.png

$(FLOW_OUT)/6_final.png: $(FLOW_OUT)/6_final.odb flow/picture.py
	python3 flow/picture.py $(FLOW_OUT)/6_final.def $@

# The check must pass on the placed design and fail on each bad case.
flow-check: $(FLOW_OUT)/4_place.odb
	$(OPENROAD_RUN) scripts/check_floorplan.tcl
	$(OPENROAD_RUN) tests/cases/floorplan_flipped_macro.tcl
	! CHECK_DATABASE=$(FLOW_OUT)/check/flipped_macro.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	  > $(FLOW_OUT)/check/flipped_macro.log
	grep -q "^FAIL orientation" $(FLOW_OUT)/check/flipped_macro.log
	! CHECK_SETTINGS=tests/cases/floorplan_top_layer.tcl $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	  > $(FLOW_OUT)/check/top_layer.log
	grep -q "^FAIL signal_layers" $(FLOW_OUT)/check/top_layer.log

# SCAN
# Chains are stitched on the placed design. CI stitches them and runs the chain
# check and its cases. The shift simulation runs in sign-off only.
SCAN_RUN = openroad -exit -no_init -no_splash -threads 4
SCAN_OUT := build/scan
SCAN_SHIFT = python3 scripts/scan_shift.py --chains $(FLOW_OUT)/4_scan_chains.txt
CHAIN_OUT := build/chain_check
CHAIN_CASES := $(CHAIN_OUT)/cases

.PHONY: chain-check chain-check-cases

scan: $(FLOW_OUT)/4_scan.odb

$(FLOW_OUT)/4_scan.odb: $(FLOW_OUT)/4_place.odb $(STAMPS)/scan.sha256
	$(SCAN_RUN) flow/scan.tcl -log $(FLOW_OUT)/4_scan.log

chain-check: $(FLOW_OUT)/4_scan.odb
	mkdir -p $(CHAIN_OUT)
	CHAIN_DATABASE=$< $(SCAN_RUN) scripts/check_chains.tcl -log $(CHAIN_OUT)/chains.log

# Each case spoils a copy of the stitched database, and the check must fail on
# the item that the case spoils.
chain_case = CHAIN_DATABASE=$< $(SCAN_RUN) tests/cases/chain_$(1).tcl && \
  ! CHAIN_DATABASE=$(CHAIN_CASES)/$(1).odb $(SCAN_RUN) scripts/check_chains.tcl > $(CHAIN_CASES)/$(1).log

chain-check-cases: $(FLOW_OUT)/4_scan.odb
	mkdir -p $(CHAIN_CASES)
	$(call chain_case,foreign_clock)
	grep -q "^FAIL clock_trees .*, 1 on no clock tree (.* (clock from pad spi_sclk))" $(CHAIN_CASES)/foreign_clock.log
	$(call chain_case,tck_flop)
	grep -q "^FAIL tck_flops 1 tck flops on the chains (u_core.u_tap_controller.dr_shift.* (chain 0))" \
	  $(CHAIN_CASES)/tck_flop.log
	$(call chain_case,bypassed_latch)
	grep -q "^FAIL lockup_latches .*, 1 misses (chain [0-7] from flop [0-9]* to [0-9]*, .* with no latch" \
	  $(CHAIN_CASES)/bypassed_latch.log
	$(call chain_case,synchronizer_end)
	grep -q "^FAIL synchronizer_ends .*u_core_reset_sync.stages.* ends chain 3" $(CHAIN_CASES)/synchronizer_end.log
	grep -q "^FAIL synchronizer_ends .*u_start_sync.stages.* feeds scan_lockup_" $(CHAIN_CASES)/synchronizer_end.log
	$(call chain_case,falling_edge)
	grep -q "^FAIL falling_edge .*, 1 behind a rising-edge flop (u_core.u_output_stage.out_clk.* at flop 1 of chain" \
	  $(CHAIN_CASES)/falling_edge.log

# The shift simulation must pass on the stitched netlist and fail on each bad case.
scan-check: $(FLOW_OUT)/4_scan.odb
	$(SCAN_SHIFT) --netlist $(FLOW_OUT)/4_scan.v --out $(SCAN_OUT)/stitched
	$(SCAN_RUN) tests/cases/scan_cut_link.tcl
	! $(SCAN_SHIFT) --netlist $(SCAN_OUT)/cut_link/4_scan_cut.v --out $(SCAN_OUT)/cut_link \
	  > $(SCAN_OUT)/cut_link.log
	grep -q "^FAIL chain 3 .* measured none" $(SCAN_OUT)/cut_link.log
	$(SCAN_RUN) tests/cases/scan_skipped_flop.tcl
	! $(SCAN_SHIFT) --netlist $(SCAN_OUT)/skipped_flop/4_scan_skipped.v --out $(SCAN_OUT)/skipped_flop \
	  > $(SCAN_OUT)/skipped_flop.log
	awk '/^FAIL chain 5 / && $$11 == $$9 - 1 {found = 1} END {exit !found}' $(SCAN_OUT)/skipped_flop.log

flow-clean:
	rm -f $(FLOW_OUT)/[1-6]_*

include flow/gds.mk
