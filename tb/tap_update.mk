TAP_UPDATE_OUT := build/tap_update_tb
TAP_UPDATE_TIMEOUT ?= 120
TAP_UPDATE_MODELS = $(MBIST_MODELS)
TAP_UPDATE_RTL = $(MBIST_RTL)
TAP_UPDATE_RISING = $(TAP_UPDATE_OUT)/release_2_0/tap_controller.v
TAP_UPDATE_RISING_RTL = $(patsubst rtl/tap_controller.v,$(TAP_UPDATE_RISING),$(TAP_UPDATE_RTL))

.PHONY: tap-update tap-update-cases

# BUILD
# The same recipe as the MBIST bench: functional SRAM models, and no Icarus
# message other than the ifnone notes of the cell models.
define tap_update_compile
	@test -n "$(PDK_ROOT)" || { echo "FAIL tap-update: PDK_ROOT is not set"; exit 1; }
	@for model in $(TAP_UPDATE_MODELS); do test -s $$model || { echo "FAIL tap-update: no model $$model"; exit 1; }; done
	mkdir -p $(@D)
	iverilog -g2012 -DFUNCTIONAL -o $@.new -s tap_update_tb tb/tap_update_tb.sv $(TAP_UPDATE_MODELS) $(1) \
	  > $(@D)/compile.log 2>&1 || { cat $(@D)/compile.log; exit 1; }
	! grep -v 'sorry: ifnone with an edge-sensitive path is not supported' $(@D)/compile.log
	mv $@.new $@
endef

$(TAP_UPDATE_OUT)/tap_update_tb.vvp: tb/tap_update_tb.sv design.json $(TAP_UPDATE_RTL)
	$(call tap_update_compile,$(TAP_UPDATE_RTL))

# RUN
# Every run must report its figure, and the last line must be BENCH PASS.
tap-update: $(TAP_UPDATE_OUT)/tap_update_tb.vvp
	timeout $(TAP_UPDATE_TIMEOUT) vvp -n $< > $(TAP_UPDATE_OUT)/run.log 2>&1 || { cat $(TAP_UPDATE_OUT)/run.log; exit 1; }
	cat $(TAP_UPDATE_OUT)/run.log
	test $$(grep -c '^FIGURE .*_done_core_periods ' $(TAP_UPDATE_OUT)/run.log) -eq 3
	tail -n 1 $(TAP_UPDATE_OUT)/run.log | grep -q '^BENCH PASS$$'
	! grep -q '^FAIL\|^BENCH FAIL' $(TAP_UPDATE_OUT)/run.log

# BAD CASE
# Release 2.0 updated MBIST_CTRL on the rising TCK edge that leaves Update-DR.
# Its behaviour is rebuilt from the current controller by moving the falling-edge
# registers back to the rising edge, and the copy must differ from the original.
$(TAP_UPDATE_RISING): rtl/tap_controller.v
	mkdir -p $(@D)
	sed 's/always @(negedge tck/always @(posedge tck/' $< > $@.new
	! cmp -s $< $@.new || { echo "FAIL tap-update-cases: rtl/tap_controller.v has no falling-edge register"; exit 1; }
	! grep -q 'negedge tck' $@.new
	mv $@.new $@

$(TAP_UPDATE_OUT)/release_2_0/tap_update_tb.vvp: tb/tap_update_tb.sv design.json $(TAP_UPDATE_RISING_RTL)
	$(call tap_update_compile,$(TAP_UPDATE_RISING_RTL))

# The start must be late with TCK running, and lost with TCK stopped and with
# trst_n after the falling edge.
tap-update-cases: $(TAP_UPDATE_OUT)/release_2_0/tap_update_tb.vvp
	timeout $(TAP_UPDATE_TIMEOUT) vvp -n $< > $(TAP_UPDATE_OUT)/release_2_0/run.log 2>&1 \
	  || { cat $(TAP_UPDATE_OUT)/release_2_0/run.log; exit 1; }
	grep -E '^(PASS|FAIL|FIGURE|BENCH)' $(TAP_UPDATE_OUT)/release_2_0/run.log
	tail -n 1 $(TAP_UPDATE_OUT)/release_2_0/run.log | grep -q '^BENCH FAIL'
	grep -q '^FAIL free_running: start late, done 25[0-9][0-9] core periods' $(TAP_UPDATE_OUT)/release_2_0/run.log
	grep -q '^FAIL tck_stopped: start lost, STATUS' $(TAP_UPDATE_OUT)/release_2_0/run.log
	grep -q '^FAIL tck_stopped: start lost, no irq' $(TAP_UPDATE_OUT)/release_2_0/run.log
	grep -q '^FAIL trst: start lost, STATUS' $(TAP_UPDATE_OUT)/release_2_0/run.log
	grep -q '^FAIL trst: start lost, no irq' $(TAP_UPDATE_OUT)/release_2_0/run.log
	@echo "tap-update-cases: the bench fails on release 2.0's update edge"
