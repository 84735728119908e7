# HAND-OFF VIEWS
# GDS, abstract, timing views, netlist, parasitics and the constraints of every mode.
HANDOFF_OUT := build/handoff

handoff: $(FLOW_OUT)/6_final.gds
	mkdir -p $(HANDOFF_OUT)
	HANDOFF_OUT=$(HANDOFF_OUT) CORNER=slow $(OPENROAD_TREE_RUN) flow/handoff.tcl -log $(HANDOFF_OUT)/slow.log
	HANDOFF_OUT=$(HANDOFF_OUT) CORNER=fast $(OPENROAD_TREE_RUN) flow/handoff.tcl -log $(HANDOFF_OUT)/fast.log
	cp $(FLOW_OUT)/6_final.gds $(FLOW_OUT)/6_final.v $(FLOW_OUT)/6_final.spef $(HANDOFF_OUT)/
	cp constraints/*.sdc $(HANDOFF_OUT)/
