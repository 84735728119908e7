# MACRO INPUT DIODES
DIODE_DATABASE ?= $(FLOW_OUT)/6_final.odb
DIODE_OUT := build/diode_check
DIODE_RUN = openroad -exit -no_init -no_splash -threads 4

.PHONY: diode-check diode-check-cases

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
