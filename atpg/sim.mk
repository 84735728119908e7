ATPG_OUT ?= build/atpg
ATPG_FLOW ?= build/flow
FLOW_OUT ?= build/flow
ATPG_SIM = python3 atpg/sim/atpg_sim.py

.PHONY: atpg-sim

# PATTERN SIMULATION ON THE FINAL NETLIST
# Serial, parallel, fault and bad-input checks, eight Icarus processes at most.
atpg-sim: $(ATPG_OUT)/yambol_rx.stil $(ATPG_OUT)/faults.txt $(ATPG_FLOW)/6_final.odb
	$(ATPG_SIM) --stil $(ATPG_OUT)/yambol_rx.stil --faults $(ATPG_OUT)/faults.txt --netlist $(ATPG_FLOW)/6_final.v \
	  --chains $(FLOW_OUT)/4_scan_chains.txt --out $(ATPG_OUT)/sim
