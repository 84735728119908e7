# STUCK-AT PATTERNS OF THE RELEASED CHIP
# The generator reads the released chip's final netlist and the kit's Liberty in place. Its SAT
# package is installed in a virtual environment of the build folder.
ATPG_OUT ?= build/atpg
ATPG_THREADS := 8
ATPG_FLOW := $(FLOW_OUT)
ATPG_NETLIST := $(ATPG_FLOW)/6_final.v
ATPG_VENV := build/atpg_venv
ATPG_PYTHON := $(ATPG_VENV)/bin/python
ATPG_SOURCES := $(wildcard atpg/*.py) atpg/fsim.cpp
ATPG_CASES := tests/cases/atpg

.PHONY: atpg atpg-test atpg-venv

atpg-venv: $(ATPG_PYTHON)

$(ATPG_PYTHON): atpg/requirements.txt
	rm -rf $(ATPG_VENV)
	python3 -m venv --system-site-packages $(ATPG_VENV)
	$(ATPG_VENV)/bin/pip install --quiet -r atpg/requirements.txt
	touch $@

$(eval $(call content_stamp,atpg,$(ATPG_SOURCES) atpg/requirements.txt))

atpg: $(ATPG_OUT)/yambol_rx.stil

$(ATPG_OUT)/faults.txt: $(ATPG_OUT)/yambol_rx.stil

$(ATPG_OUT)/yambol_rx.stil: $(ATPG_FLOW)/6_final.odb $(STAMPS)/atpg.sha256 $(ATPG_PYTHON)
	mkdir -p $(ATPG_OUT)
	$(ATPG_PYTHON) atpg/generate.py --netlist $(ATPG_NETLIST) --out $(ATPG_OUT) --threads $(ATPG_THREADS) \
	  > $(ATPG_OUT)/atpg.log 2>&1 || { tail -20 $(ATPG_OUT)/atpg.log; exit 1; }
	cat $(ATPG_OUT)/report.txt

# The generator's own tests on a small netlist whose classes are worked out by hand. The
# same checks must fail on a copy in which the consensus gate is no longer redundant.
atpg-test: $(ATPG_PYTHON)
	$(ATPG_PYTHON) atpg/test_atpg.py --cases $(ATPG_CASES) --out $(ATPG_OUT)/test
	! $(ATPG_PYTHON) atpg/test_atpg.py --cases $(ATPG_CASES) --variant no_consensus --out $(ATPG_OUT)/test \
	  > $(ATPG_OUT)/test/no_consensus.log
	grep -q "^FAIL 52 faults detected, expected 50" $(ATPG_OUT)/test/no_consensus.log
