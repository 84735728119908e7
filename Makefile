SIGNOFF := signoff run signoff/yambol_rx.toml

.PHONY: all test check model cases early ci signoff scan-final antenna-strict handoff clean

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
# The chip is rebuilt to GDS, signed off, and held to the targets that sign-off does not
# measure. Every own check runs even when an earlier one fails.
OWN_CHECKS := flow-check scan-check scan-final gds-check layout-check layout-check-cases reset-x-check reset-x-cases

signoff: $(FLOW_OUT)/6_final.gds
	$(SIGNOFF) -j 8 --record
	$(MAKE) -k $(OWN_CHECKS)

# The shift simulation flushes every chain of the final netlist.
scan-final: $(FLOW_OUT)/6_final.odb
	$(SCAN_SHIFT) --netlist $(FLOW_OUT)/6_final.v --out $(SCAN_OUT)/final

# STRICT ANTENNA REPORT
# The kit's antenna deck counts a driver that only a higher metal joins, so it passes most
# nets into the macros' pins, whose abstracts carry no antenna values. This report runs a
# copy of the kit's deck, made at run time, that gives no such credit and counts only
# diodes. It reports the markers and is not one of the checks of make signoff.
ANTENNA_OUT := build/antenna
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

antenna-strict: $(FLOW_OUT)/6_final.gds
	mkdir -p $(ANTENNA_OUT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_OUT)/strict.drc
	klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$< -rd topcell=yambol_rx \
	  -rd report=$(abspath $(ANTENNA_OUT))/strict.lyrdb > $(ANTENNA_OUT)/strict.log 2>&1
	@echo "strict antenna markers: $$(grep -c '<item>' $(ANTENNA_OUT)/strict.lyrdb)"

# HAND-OFF VIEWS
# GDS, abstract, timing views, netlist, parasitics and the constraints of every mode.
HANDOFF_OUT := build/handoff

handoff: $(FLOW_OUT)/6_final.gds
	mkdir -p $(HANDOFF_OUT)
	HANDOFF_OUT=$(HANDOFF_OUT) CORNER=slow $(OPENROAD_TREE_RUN) flow/handoff.tcl -log $(HANDOFF_OUT)/slow.log
	HANDOFF_OUT=$(HANDOFF_OUT) CORNER=fast $(OPENROAD_TREE_RUN) flow/handoff.tcl -log $(HANDOFF_OUT)/fast.log
	cp $(FLOW_OUT)/6_final.gds $(FLOW_OUT)/6_final.v $(FLOW_OUT)/6_final.spef $(HANDOFF_OUT)/
	cp constraints/*.sdc $(HANDOFF_OUT)/

clean:
	rm -rf build/flow build/signoff
