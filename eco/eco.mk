# FUNCTIONAL ECO 1 ON RELEASE 1.1
# The frozen sources stay as they are. The patches apply to a copy, which is synthesized
# on its own, and the changed registers' cones are copied into the routed database.
ECO_OUT := build/eco
ECO_SRC := $(ECO_OUT)/src
ECO_FLOW := $(ECO_OUT)/flow
ECO_START := $(FLOW_OUT)/6_final.odb
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(wildcard rtl/*.v))
ECO_RTL_ORDERED = $(shell python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))")
ECO_SIGNOFF := signoff run signoff/yambol_rx_eco1.toml
ECO_SIGNOFF_OUT := build/signoff/yambol_rx_eco1
ECO_PARASITICS := build/signoff/yambol_rx_parasitics
ECO_SPEF_slow := $(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef
ECO_SPEF_fast := $(ECO_PARASITICS)/parasitics/fast_1p32V_m40C.spef
ECO_JSON = yosys -q -p "$(foreach lib,$(call GDS_SETTING,$$slow_libs),read_liberty -lib -overwrite $(lib);) \
  read_verilog $(1); hierarchy -top yambol_rx; write_json $(2)"

.PHONY: eco-sources eco-test eco-synth eco-cone eco eco-gds eco-handoff

$(eval $(call content_stamp,eco_sources,$(wildcard rtl/*.v) $(wildcard tb/*.sv) $(ECO_PATCHES)))
$(eval $(call content_stamp,eco_patch,eco/eco.tcl eco/corners.tcl $(FLOW_SETTINGS) $(FLOW_RC) $(FLOW_REPAIR_SDC)))
$(eval $(call content_stamp,eco_timing,eco/timing.tcl eco/corners.tcl flow/extract.tcl $(FLOW_SETTINGS) $(FLOW_RC) $(FLOW_REPAIR_SDC)))

# PATCHED SOURCES
eco-sources: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(STAMPS)/eco_sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < eco/rtl.patch
	patch -p1 -s -d $(ECO_SRC) < eco/bench.patch
	touch $@

# The patched RTL and bench, as CI runs them.
eco-test: $(ECO_SRC)/patched
	$(ECO_SIGNOFF) --only lock,design,bench --out build/signoff/eco_test

# SYNTHESIS OF THE PATCHED RTL
eco-synth: $(ECO_FLOW)/1_synth.v

$(ECO_FLOW)/1_synth.v: $(ECO_SRC)/patched flow/synth.tcl $(FLOW_SETTINGS)
	mkdir -p $(ECO_FLOW)
	FLOW_OUT=$(ECO_FLOW) FLOW_RTL="$(ECO_RTL)" yosys -q -c flow/synth.tcl -l $(ECO_FLOW)/1_synth.log

# CHANGED REGISTERS AND THEIR CONES
# The RTL comparison names the registers whose next state the patch changes, and the
# patched netlist gives their cones.
eco-cone: $(ECO_FLOW)/cone.json

$(ECO_FLOW)/changed.txt: $(ECO_SRC)/patched eco/changed.tcl $(FLOW_SETTINGS)
	mkdir -p $(ECO_FLOW)
	ECO_FLOW_OUT=$(ECO_FLOW) ECO_FROZEN_FILES="$(FLOW_RTL)" ECO_PATCHED_FILES="$(ECO_RTL)" \
	  yosys -q -c eco/changed.tcl -l $(ECO_FLOW)/changed.log

$(ECO_FLOW)/cone.json: $(FLOW_OUT)/1_synth.v $(ECO_FLOW)/1_synth.v $(ECO_FLOW)/changed.txt eco/cone.py
	$(call ECO_JSON,$(FLOW_OUT)/1_synth.v,$(ECO_FLOW)/frozen.json)
	$(call ECO_JSON,$(ECO_FLOW)/1_synth.v,$(ECO_FLOW)/patched.json)
	python3 eco/cone.py --old $(ECO_FLOW)/frozen.json --new $(ECO_FLOW)/patched.json --changed $(ECO_FLOW)/changed.txt \
	  --out $@ > $(ECO_FLOW)/cone.log || { cat $(ECO_FLOW)/cone.log; exit 1; }
	grep -v "^  " $(ECO_FLOW)/cone.log

# PATCH ON THE ROUTED DATABASE
# The start is timed on sign-off's own extraction of the released database, from a run
# of that check alone, so that the patch need not wait for the whole sign-off run.
eco: $(ECO_FLOW)/6_final.odb

$(ECO_SPEF_slow) $(ECO_SPEF_fast) &: $(ECO_START) $(FLOW_OUT)/6_final.gds
	$(SIGNOFF) --only parasitics -j 4 --out $(ECO_PARASITICS)

$(ECO_FLOW)/6_eco_patch.odb: $(ECO_START) $(ECO_SPEF_slow) $(ECO_SPEF_fast) $(ECO_FLOW)/cone.json $(STAMPS)/eco_patch.sha256
	ECO_FLOW_OUT=$(ECO_FLOW) ECO_START=$(ECO_START) ECO_SPEF_slow=$(ECO_SPEF_slow) ECO_SPEF_fast=$(ECO_SPEF_fast) \
	  $(OPENROAD_RUN) eco/eco.tcl -log $(ECO_FLOW)/6_eco_patch.log

# The patched database is timed on an extraction of its own, and only the cone may be
# repaired.
$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/6_eco_patch.odb $(STAMPS)/eco_timing.sha256
	STAGE=6_eco_patch FLOW_OUT=$(ECO_FLOW) $(OPENROAD_RUN) flow/extract.tcl -log $(ECO_FLOW)/6_eco_patch_extract.log
	ECO_FLOW_OUT=$(ECO_FLOW) $(OPENROAD_RUN) eco/timing.tcl -log $(ECO_FLOW)/6_final.log
	STAGE=6_final FLOW_OUT=$(ECO_FLOW) CORNER=slow $(OPENROAD_TREE_RUN) flow/corner_timing.tcl -log $(ECO_FLOW)/6_final_slow.log
	STAGE=6_final FLOW_OUT=$(ECO_FLOW) CORNER=fast $(OPENROAD_TREE_RUN) flow/corner_timing.tcl -log $(ECO_FLOW)/6_final_fast.log

eco-gds: $(ECO_FLOW)/6_final.gds

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.odb flow/gds.py flow/fill.py $(FLOW_SETTINGS)
	$(GDS_STREAM) -rd def_file=$(ECO_FLOW)/6_final.def -rd gds_files='$(GDS_LIBRARIES)' \
	  -rd output=$(ECO_FLOW)/6_final_unfilled.gds > $(ECO_FLOW)/6_gds.log 2>&1 || { grep FAIL $(ECO_FLOW)/6_gds.log; exit 1; }
	klayout -b -r flow/fill.py -rd top=$(GDS_TOP) -rd macros='$(GDS_MACROS)' \
	  -rd input=$(ECO_FLOW)/6_final_unfilled.gds -rd output=$@ > $(ECO_FLOW)/6_fill.log 2>&1 || { tail $(ECO_FLOW)/6_fill.log; exit 1; }
	grep "of fill" $(ECO_FLOW)/6_fill.log

# OWN CHECKS ON THE ECO DATABASE
# The patch leaves the chains, the pads and the floorplan as they were, and each check
# below must still pass on the patched netlist and database.
ECO_CHECKS := eco-scan-final eco-reset-x eco-mbist eco-floorplan eco-layout eco-timing-compare \
  eco-tables

.PHONY: eco-checks $(ECO_CHECKS)

eco-checks: $(ECO_CHECKS)

eco-scan-final: $(ECO_FLOW)/6_final.odb
	$(SCAN_SHIFT) --netlist $(ECO_FLOW)/6_final.v --out $(SCAN_OUT)/eco_final

eco-reset-x: $(ECO_FLOW)/6_final.odb
	$(RESET_X_CHECK) $(ECO_FLOW)/6_final.v $(SIM_OUT)/eco_reset_x

eco-mbist: $(ECO_SRC)/patched
	$(MAKE) MBIST_OUT=$(ECO_OUT)/mbist_tb MBIST_RTL="$(ECO_RTL_ORDERED)" mbist-fail mbist-sequence-check

eco-floorplan: $(ECO_FLOW)/6_final.odb
	mkdir -p $(ECO_OUT)/check
	CHECK_DATABASE=$(ECO_FLOW)/6_final.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl -log $(ECO_OUT)/check/floorplan.log

eco-layout: $(ECO_FLOW)/6_final.odb
	$(MAKE) LAYOUT_DATABASE=$(ECO_FLOW)/6_final.odb LAYOUT_OUT=$(ECO_OUT)/layout_check layout-check

eco-timing-compare:
	$(MAKE) FLOW_OUT=$(ECO_FLOW) SIGNOFF_TIMING=$(ECO_SIGNOFF_OUT)/timing/func timing-compare

eco-tables: $(ECO_FLOW)/6_final.odb
	$(SCAN_TABLE) --chains $(SCAN_TABLE_CHAINS) --def $(ECO_FLOW)/6_final.def --check
	$(PIN_LIST) --database $(ECO_FLOW)/6_final.odb --output $(ECO_OUT)/pin_list.rst --run "ECO check"

# HAND-OFF VIEWS OF THE ECO
# The views come from the ECO database and its own sign-off folder, which make signoff
# leaves, so the stages of release 1.1 are not remade for them. The stuck-at patterns
# now belong to the released chip, whose views eco2-handoff writes.
eco-handoff: $(ECO_FLOW)/6_final.gds
	$(MAKE) -o $(ECO_FLOW)/6_final.gds FLOW_OUT=$(ECO_FLOW) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) HANDOFF_OUT=$(ECO_OUT)/handoff handoff
