# HAND-OFF VIEWS
# GDS, netlist, abstract, Liberty at three corners, SPEF at maximum, nominal and minimum
# RC, the SDC of every mode and the stuck-at patterns. The parasitics are sign-off's own extraction, which
# make signoff leaves in its output folder, and that run must be of the same database.
HANDOFF_OUT ?= build/handoff
SIGNOFF_OUT ?= build/signoff/yambol_rx
HANDOFF_RUN = openroad -exit -no_init -no_splash -threads 4
HANDOFF_SPEF_slow = $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
HANDOFF_SPEF_typical = $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
HANDOFF_SPEF_fast = $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
HANDOFF_VIEWS = yambol_rx.gds yambol_rx.v yambol_rx.lef yambol_rx_rc_max.spef yambol_rx_rc_nom.spef \
  yambol_rx_rc_min.spef yambol_rx_slow_1p08V_125C.lib yambol_rx_typ_1p20V_25C.lib yambol_rx_fast_1p32V_m40C.lib \
  $(foreach mode,func shift capture mbist tap,yambol_rx_$(mode).sdc) yambol_rx.stil

.PHONY: handoff pin-list pin-list-check

# Each corner is written in a session of its own, since with several corners loaded
# every view takes the slow corner's delays. Each timing model must then read back
# without a message in a timer of its own.
HANDOFF_LOGS = $(HANDOFF_OUT)/logs

handoff: $(FLOW_OUT)/6_final.gds $(ATPG_OUT)/yambol_rx.stil
	@for spef in $(HANDOFF_SPEF_slow) $(HANDOFF_SPEF_typical) $(HANDOFF_SPEF_fast); do \
	  test -s $$spef || { echo "FAIL no sign-off extraction $$spef, run make signoff first"; exit 1; }; \
	done
	@signed=$$(grep -o '"$(FLOW_OUT)/6_final.odb": "[0-9a-f]*"' $(SIGNOFF_OUT)/report.json | cut -d'"' -f4); \
	test -n "$$signed" && test "$$signed" = "$$(sha256sum < $(FLOW_OUT)/6_final.odb | cut -d' ' -f1)" || \
	  { echo "FAIL the sign-off run in $(SIGNOFF_OUT) is not of $(FLOW_OUT)/6_final.odb, run make signoff"; exit 1; }
	mkdir -p $(HANDOFF_LOGS)
	cd $(HANDOFF_OUT) && rm -f $(HANDOFF_VIEWS) logs/*.log
	cp $(FLOW_OUT)/6_final.gds $(HANDOFF_OUT)/yambol_rx.gds
	cp $(FLOW_OUT)/6_final.v $(HANDOFF_OUT)/yambol_rx.v
	cp $(ATPG_OUT)/yambol_rx.stil $(HANDOFF_OUT)/yambol_rx.stil
	cp $(HANDOFF_SPEF_slow) $(HANDOFF_OUT)/yambol_rx_rc_max.spef
	cp $(HANDOFF_SPEF_typical) $(HANDOFF_OUT)/yambol_rx_rc_nom.spef
	cp $(HANDOFF_SPEF_fast) $(HANDOFF_OUT)/yambol_rx_rc_min.spef
	for corner in slow typical fast; do \
	  case $$corner in slow) spef=$(HANDOFF_SPEF_slow);; typical) spef=$(HANDOFF_SPEF_typical);; fast) spef=$(HANDOFF_SPEF_fast);; esac; \
	  HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_CORNER=$$corner HANDOFF_SPEF=$$spef \
	    $(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_LOGS)/$$corner.log 2>&1 || { tail $(HANDOFF_LOGS)/$$corner.log; exit 1; }; \
	done
	@cd $(HANDOFF_OUT) && for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "FAIL view $$view not written"; exit 1; }; \
	done
	@for lib in $(filter %.lib,$(HANDOFF_VIEWS)); do \
	  echo "read_liberty $(HANDOFF_OUT)/$$lib" | sta -no_init -no_splash > $(HANDOFF_LOGS)/$$lib.log 2>&1; \
	  if test -s $(HANDOFF_LOGS)/$$lib.log; then cat $(HANDOFF_LOGS)/$$lib.log; echo "FAIL $$lib does not read cleanly"; exit 1; fi; \
	done
	@cat $(HANDOFF_LOGS)/slow.log $(HANDOFF_LOGS)/typical.log $(HANDOFF_LOGS)/fast.log
	@cd $(HANDOFF_OUT) && ls -l $(HANDOFF_VIEWS)

# PIN LIST
# The pin table of doc/integration.rst is written from the final database. Name the
# run that built it, for example PIN_LIST_RUN="final run, commit 1234abc".
PIN_LIST_DATABASE ?= $(FLOW_OUT)/6_final.odb
PIN_LIST_RUN ?= build of commit $(shell git rev-parse --short HEAD)
PIN_LIST_OUT ?= build/pin_list
PIN_LIST = openroad -python -exit -no_splash scripts/pin_list.py
PIN_LIST_CASE = openroad -exit -no_init -no_splash

pin-list: $(PIN_LIST_DATABASE)
	$(PIN_LIST) --database $< --run "$(PIN_LIST_RUN)"

# The list must come out of the final database and fail on a ring that lost a pad and on
# a pad whose port has no function.
pin-list-check: $(PIN_LIST_DATABASE)
	mkdir -p $(PIN_LIST_OUT)
	$(PIN_LIST) --database $< --output $(PIN_LIST_OUT)/integration.rst --run "$(PIN_LIST_RUN)"
	PIN_LIST_DATABASE=$< PIN_LIST_OUT=$(PIN_LIST_OUT) $(PIN_LIST_CASE) tests/cases/pin_list_lost_pad.tcl
	! $(PIN_LIST) --database $(PIN_LIST_OUT)/lost_pad.odb --output $(PIN_LIST_OUT)/lost_pad.rst \
	  > $(PIN_LIST_OUT)/lost_pad.log
	grep -q "^FAIL pads: 59 pad cells in the ring, 60 expected" $(PIN_LIST_OUT)/lost_pad.log
	PIN_LIST_DATABASE=$< PIN_LIST_OUT=$(PIN_LIST_OUT) $(PIN_LIST_CASE) tests/cases/pin_list_unknown_port.tcl
	! $(PIN_LIST) --database $(PIN_LIST_OUT)/unknown_port.odb --output $(PIN_LIST_OUT)/unknown_port.rst \
	  > $(PIN_LIST_OUT)/unknown_port.log
	grep -q "^FAIL unclassified u_pad_burst: port spare has no function listed" $(PIN_LIST_OUT)/unknown_port.log

# RUN FIGURES
# The power, IR drop, clock insertion, board timing and SPI figures of
# doc/integration.rst are written from a sign-off output folder. Name the run that
# made it, for example RUN_FIGURES_RUN="closure run, commit 1234abc".
RUN_FIGURES_RUN ?= sign-off run of commit $(shell git rev-parse --short HEAD)
RUN_FIGURES_OUT ?= build/run_figures
RUN_FIGURES = python3 scripts/run_figures.py --signoff
RUN_FIGURES_CASES = $(RUN_FIGURES_OUT)/cases

.PHONY: integration-figures integration-figures-cases

integration-figures:
	$(RUN_FIGURES) $(SIGNOFF_OUT) --run "$(RUN_FIGURES_RUN)" $(if $(RUN_FIGURES_DATABASE),--database $(RUN_FIGURES_DATABASE))

# The figures must come out of the sign-off folder, and the script must stop on a
# database that the report does not name, on a report without one of its figures and on
# a corner's timing without the output bus.
integration-figures-cases:
	mkdir -p $(RUN_FIGURES_CASES)
	$(RUN_FIGURES) $(SIGNOFF_OUT) --run "$(RUN_FIGURES_RUN)" --output $(RUN_FIGURES_CASES)/integration.rst
	! $(RUN_FIGURES) $(SIGNOFF_OUT) --database build/no_such.odb --output $(RUN_FIGURES_CASES)/other_database.rst \
	  > $(RUN_FIGURES_CASES)/other_database.log
	grep -qx "FAIL run_figures: report.json names 0 databases among its inputs, 1 expected" $(RUN_FIGURES_CASES)/other_database.log
	python3 tests/cases/run_figures_bad_signoff.py --signoff $(SIGNOFF_OUT) --out $(RUN_FIGURES_CASES)
	! $(RUN_FIGURES) $(RUN_FIGURES_CASES)/missing_figure --output $(RUN_FIGURES_CASES)/missing_figure.rst \
	  > $(RUN_FIGURES_CASES)/missing_figure.log
	grep -qx "FAIL run_figures: report.json has no figure pad_power_mw" $(RUN_FIGURES_CASES)/missing_figure.log
	! $(RUN_FIGURES) $(RUN_FIGURES_CASES)/no_output_bus --output $(RUN_FIGURES_CASES)/no_output_bus.rst \
	  > $(RUN_FIGURES_CASES)/no_output_bus.log
	grep -qxF "FAIL run_figures: timing/func/slow_1p08V_125C/sta.tsv has no output setup slack to out_d[0]" \
	  $(RUN_FIGURES_CASES)/no_output_bus.log
