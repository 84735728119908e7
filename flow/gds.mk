# GDS
# The lists come from the flow's settings, so the stream-out reads what the flow placed.
GDS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_SETTING = $(shell echo 'source flow/settings.tcl; puts $(1)' | tclsh)
GDS_TOP = $(call GDS_SETTING,$$top_module)
GDS_LEFS = $(call GDS_SETTING,$$lef_files)
GDS_MACROS = $(call GDS_SETTING,$$macro_masters)
GDS_CELLS = $(GDS_PLATFORM)/gds/sg13g2_stdcell.gds $(GDS_PLATFORM)/gds/sg13g2_io.gds $(GDS_PLATFORM)/gds/bondpad_70x70.gds
GDS_LIBRARIES = $(GDS_CELLS) $(call GDS_SETTING,[lmap master $$macro_masters {string cat $$sram_views/gds/$$master.gds}])

# The SRAMs hold empty bit-cell placeholders, which the platform lists.
GDS_ALLOW_EMPTY = $(shell sed -n 's/^export GDS_ALLOW_EMPTY = //p' $(GDS_PLATFORM)/config.mk)
GDS_STREAM = klayout -b -r flow/gds.py -rd top=$(GDS_TOP) -rd lef_files='$(GDS_LEFS)' -rd allow_empty='$(GDS_ALLOW_EMPTY)'

.PHONY: gds gds-check

gds: $(FLOW_OUT)/6_final.gds

$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_final.odb flow/gds.py flow/fill.py $(FLOW_SETTINGS)
	$(GDS_STREAM) -rd def_file=$(FLOW_OUT)/6_final.def -rd gds_files='$(GDS_LIBRARIES)' \
	  -rd output=$(FLOW_OUT)/6_final_unfilled.gds > $(FLOW_OUT)/6_gds.log 2>&1 || { grep FAIL $(FLOW_OUT)/6_gds.log; exit 1; }
	klayout -b -r flow/fill.py -rd top=$(GDS_TOP) -rd macros='$(GDS_MACROS)' \
	  -rd input=$(FLOW_OUT)/6_final_unfilled.gds -rd output=$@ > $(FLOW_OUT)/6_fill.log 2>&1 || { tail $(FLOW_OUT)/6_fill.log; exit 1; }
	grep "of fill" $(FLOW_OUT)/6_fill.log

# The stream-out must fail on a bond pad that crowds the seal ring, and on a cell with no layout.
GDS_CHECK := build/gds/check
gds-check:
	mkdir -p $(GDS_CHECK)
	! $(GDS_STREAM) -rd def_file=tests/cases/gds_pad_at_ring.def -rd gds_files='$(GDS_CELLS)' \
	  -rd output=$(GDS_CHECK)/pad_at_ring.gds > $(GDS_CHECK)/pad_at_ring.log 2>&1
	grep -q "^FAIL seal ring .* from a bond pad" $(GDS_CHECK)/pad_at_ring.log
	! $(GDS_STREAM) -rd def_file=tests/cases/gds_pad_at_ring.def -rd gds_files='$(GDS_PLATFORM)/gds/sg13g2_stdcell.gds' \
	  -rd output=$(GDS_CHECK)/missing_cell.gds > $(GDS_CHECK)/missing_cell.log 2>&1
	grep -q "^FAIL empty cell bondpad_70x70" $(GDS_CHECK)/missing_cell.log
