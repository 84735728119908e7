# PHYSICAL ECO 2 ON RELEASE 1.2
# Every driven macro input on a net over 50 um gets a diode on its own net within 30 um,
# on the routed database of release 1.2. Logic and RTL stay as they are.
ECO2_OUT := build/eco2
ECO2_FLOW := $(ECO2_OUT)/flow
ECO2_START := $(ECO_FLOW)/6_final.odb
ECO2_SIGNOFF := signoff run signoff/yambol_rx_eco2.toml
ECO2_SIGNOFF_OUT := build/signoff/yambol_rx_eco2
DIODE_DATABASE ?= $(ECO2_FLOW)/6_final.odb
DIODE_OUT := build/diode_check
DIODE_RUN = openroad -exit -no_init -no_splash -threads 4

.PHONY: eco2 eco2-gds eco2-handoff diode-check diode-check-cases

$(eval $(call content_stamp,eco2_patch,eco/diodes.tcl eco/corners.tcl flow/diodes.tcl $(FLOW_SETTINGS) $(FLOW_RC) $(FLOW_REPAIR_SDC)))
$(eval $(call content_stamp,eco2_timing,eco/diodes_final.tcl eco/corners.tcl flow/extract.tcl $(FLOW_SETTINGS) $(FLOW_RC) $(FLOW_REPAIR_SDC)))

# PATCH ON THE ROUTED DATABASE
# The start is timed on the extraction that release 1.2's own timing step wrote.
eco2: $(ECO2_FLOW)/6_final.odb

$(ECO2_FLOW)/6_eco_patch.odb: $(ECO2_START) $(STAMPS)/eco2_patch.sha256
	mkdir -p $(ECO2_FLOW)
	ECO_FLOW_OUT=$(ECO2_FLOW) ECO_START=$(ECO2_START) ECO_SPEF_slow=$(ECO_FLOW)/6_final_slow.spef \
	  ECO_SPEF_fast=$(ECO_FLOW)/6_final_fast.spef $(OPENROAD_RUN) eco/diodes.tcl -log $(ECO2_FLOW)/6_eco_patch.log
	grep -v "^  " $(ECO2_FLOW)/6_eco_patch_summary.rpt

$(ECO2_FLOW)/6_final.odb: $(ECO2_FLOW)/6_eco_patch.odb $(STAMPS)/eco2_timing.sha256
	STAGE=6_eco_patch FLOW_OUT=$(ECO2_FLOW) $(OPENROAD_RUN) flow/extract.tcl -log $(ECO2_FLOW)/6_eco_patch_extract.log
	ECO_FLOW_OUT=$(ECO2_FLOW) $(OPENROAD_RUN) eco/diodes_final.tcl -log $(ECO2_FLOW)/6_final.log
	STAGE=6_final FLOW_OUT=$(ECO2_FLOW) CORNER=slow $(OPENROAD_TREE_RUN) flow/corner_timing.tcl -log $(ECO2_FLOW)/6_final_slow.log
	STAGE=6_final FLOW_OUT=$(ECO2_FLOW) CORNER=fast $(OPENROAD_TREE_RUN) flow/corner_timing.tcl -log $(ECO2_FLOW)/6_final_fast.log

eco2-gds: $(ECO2_FLOW)/6_final.gds

$(ECO2_FLOW)/6_final.gds: $(ECO2_FLOW)/6_final.odb flow/gds.py flow/fill.py $(FLOW_SETTINGS)
	$(GDS_STREAM) -rd def_file=$(ECO2_FLOW)/6_final.def -rd gds_files='$(GDS_LIBRARIES)' \
	  -rd output=$(ECO2_FLOW)/6_final_unfilled.gds > $(ECO2_FLOW)/6_gds.log 2>&1 || { grep FAIL $(ECO2_FLOW)/6_gds.log; exit 1; }
	klayout -b -r flow/fill.py -rd top=$(GDS_TOP) -rd macros='$(GDS_MACROS)' \
	  -rd input=$(ECO2_FLOW)/6_final_unfilled.gds -rd output=$@ > $(ECO2_FLOW)/6_fill.log 2>&1 || { tail $(ECO2_FLOW)/6_fill.log; exit 1; }
	grep "of fill" $(ECO2_FLOW)/6_fill.log

# MACRO INPUT DIODES
diode-check: $(DIODE_DATABASE)
	mkdir -p $(DIODE_OUT)
	DIODE_DATABASE=$< $(DIODE_RUN) scripts/check_diodes.tcl -log $(DIODE_OUT)/diodes.log > /dev/null || \
	  { grep -v "^\[" $(DIODE_OUT)/diodes.log; exit 1; }
	grep -v "^\[" $(DIODE_OUT)/diodes.log

# One diode of a guarded pin moves to a net without a macro pin, and the count must
# name that pin.
diode-check-cases: $(DIODE_DATABASE)
	mkdir -p $(DIODE_OUT)/cases
	DIODE_DATABASE=$< DIODE_CASE=$(DIODE_OUT)/cases/moved_diode.odb $(DIODE_RUN) tests/cases/diode_moved.tcl \
	  > $(DIODE_OUT)/cases/moved_diode_make.log
	grep "^moved " $(DIODE_OUT)/cases/moved_diode_make.log
	! DIODE_DATABASE=$(DIODE_OUT)/cases/moved_diode.odb $(DIODE_RUN) scripts/check_diodes.tcl > $(DIODE_OUT)/cases/moved_diode.log
	pin=$$(sed -n 's/^moved .* from \(\S*\) .*/\1/p' $(DIODE_OUT)/cases/moved_diode_make.log); \
	  grep -F "  $$pin net " $(DIODE_OUT)/cases/moved_diode.log | grep -q "no diode on the net"
	grep -q "^FAIL macro_input_diodes 1 limit 0" $(DIODE_OUT)/cases/moved_diode.log

# OWN CHECKS ON THE SECOND ECO
ECO2_CHECKS := eco2-scan-final eco2-reset-x eco2-floorplan eco2-layout eco2-timing-compare eco2-tables \
  eco2-diodes diode-check-cases

.PHONY: eco2-checks $(ECO2_CHECKS)

eco2-checks: $(ECO2_CHECKS)

eco2-scan-final: $(ECO2_FLOW)/6_final.odb
	$(SCAN_SHIFT) --netlist $(ECO2_FLOW)/6_final.v --out $(SCAN_OUT)/eco2_final

eco2-reset-x: $(ECO2_FLOW)/6_final.odb
	$(RESET_X_CHECK) $(ECO2_FLOW)/6_final.v $(SIM_OUT)/eco2_reset_x

eco2-floorplan: $(ECO2_FLOW)/6_final.odb
	mkdir -p $(ECO2_OUT)/check
	CHECK_DATABASE=$(ECO2_FLOW)/6_final.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl -log $(ECO2_OUT)/check/floorplan.log

eco2-layout: $(ECO2_FLOW)/6_final.odb
	$(MAKE) LAYOUT_DATABASE=$(ECO2_FLOW)/6_final.odb LAYOUT_OUT=$(ECO2_OUT)/layout_check layout-check

eco2-timing-compare:
	$(MAKE) FLOW_OUT=$(ECO2_FLOW) SIGNOFF_TIMING=$(ECO2_SIGNOFF_OUT)/timing/func timing-compare

eco2-tables: $(ECO2_FLOW)/6_final.odb
	$(SCAN_TABLE) --chains $(SCAN_TABLE_CHAINS) --def $(ECO2_FLOW)/6_final.def --check
	$(PIN_LIST) --database $(ECO2_FLOW)/6_final.odb --output $(ECO2_OUT)/pin_list.rst --run "ECO check"

eco2-diodes: $(ECO2_FLOW)/6_final.odb
	$(MAKE) DIODE_DATABASE=$(ECO2_FLOW)/6_final.odb diode-check

# HAND-OFF VIEWS OF RELEASE 1.4
eco2-handoff: $(ECO2_FLOW)/6_final.gds $(ATPG_OUT)/yambol_rx.stil
	$(MAKE) -o $(ECO2_FLOW)/6_final.gds FLOW_OUT=$(ECO2_FLOW) SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) HANDOFF_OUT=$(ECO2_OUT)/handoff handoff
	cp $(ATPG_OUT)/yambol_rx.stil $(ECO2_OUT)/handoff/yambol_rx.stil
	@ls -l $(ECO2_OUT)/handoff/yambol_rx.stil
