SIM_NETLIST ?= build/flow/6_final.v
SIM_OUT := build/sim_check
RESET_X_CHECK = scripts/reset_x_check.sh
RESET_X_CASE = tclsh tests/cases/reset_x_bad_netlist.tcl

.PHONY: reset-x-check reset-x-cases

# FOUR-STATE RESET
reset-x-check:
	$(RESET_X_CHECK) $(SIM_NETLIST) $(SIM_OUT)/reset_x

# The check must fail on each bad netlist, at the output that the case spoils.
reset-x-cases:
	$(RESET_X_CASE) lost_reset $(SIM_NETLIST) $(SIM_OUT)/lost_reset/netlist.v
	! $(RESET_X_CHECK) $(SIM_OUT)/lost_reset/netlist.v $(SIM_OUT)/lost_reset > $(SIM_OUT)/lost_reset.log
	grep -q "^FAIL out_clk .* X or Z" $(SIM_OUT)/lost_reset.log
	$(RESET_X_CASE) open_output $(SIM_NETLIST) $(SIM_OUT)/open_output/netlist.v
	! $(RESET_X_CHECK) $(SIM_OUT)/open_output/netlist.v $(SIM_OUT)/open_output > $(SIM_OUT)/open_output.log
	grep -q "^FAIL tdo .* X or Z" $(SIM_OUT)/open_output.log
