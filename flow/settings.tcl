# KIT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

set lef_files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef]
foreach master $macro_masters {
  lappend lef_files $sram_views/lef/$master.lef
}

proc corner_libs {cells pads macros} {
  global platform sram_views macro_masters
  set libs [list $platform/lib/sg13g2_stdcell_$cells.lib $platform/lib/sg13g2_io_$pads.lib]
  foreach master $macro_masters {
    lappend libs $sram_views/lib/${master}_$macros.lib
  }
  return $libs
}
set slow_libs [corner_libs slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C]
set fast_libs [corner_libs fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C]
set typical_libs [corner_libs typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C]

set thread_count 8

# SYNTHESIS
set top_module yambol_rx
set clock_period_ps 7142
set clock_gate_cell sg13g2_slgcp_1
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Pads are never used as logic, and the rest follows the platform's list.
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# FLOORPLAN
set pad_length 180.0
set pad_width 80.0
set bondpad_offset 140.0                   ;# bond pad and seal ring outside each pad row
set supply_filler sg13g2_Filler400         ;# 2 um on both sides of every I/O supply pad
set die_width 3464.0
set core_margin 42.88                      ;# core ring and routing channel; puts the core origin on both track grids
set core_height 733.32                     ;# 194 rows of 3.78 um, from the first routed area
# Pad order, west to east on the north and south edges and south to north on the
# east and west edges. Supply pads are named by kind.
set south_pads {adc_clk adc_d[0] adc_d[1] adc_d[2] adc_d[3] adc_d[4] adc_d[5] adc_d[6] adc_d[7] IOVDD IOVSS
  adc_d[8] adc_d[9] adc_d[10] adc_d[11] adc_d[12] adc_d[13] adc_d[14] adc_d[15] IOVDD IOVSS
  out_clk out_d[0] out_d[1] out_d[2] out_d[3] out_d[4] out_d[5] out_d[6] out_d[7] IOVDD IOVSS
  out_valid out_sof out_eof}
set north_pads {core_clk rst_n tck tms tdi tdo trst_n test_mode scan_en spi_sclk spi_cs_n spi_mosi spi_miso irq burst}
set east_pads {VDD VSS VDD VSS VDD}
set west_pads {VSS VDD VSS VDD VSS}
set macro_halo 10.0
set stack_channel 50.0                     ;# between the two macros of a stack, pins facing
set survivor_gap 30.0                      ;# middle of the survivor row, for the clock trunk
set utilization_target 52.0

# POWER GRID
# Straps on TopMetal2 carry the current from the east and west pads to the centre.
set ring_width 10.0
set ring_spacing 5.0                        ;# TM2.bR: 5 um beside a line over 5 um wide on a run over 50 um
set ring_offset 4.0
set rail_width 0.44
set strap_width 6.0                        ;# TopMetal2, east to west
set strap_pitch 100.0
set column_width 4.0                       ;# TopMetal1, north to south
set column_pitch 100.0
set macro_strap_width 2.0                  ;# Metal5 across the macros' Metal4 supply pins
set macro_strap_pitch 10.0

# PLACEMENT
set place_density 0.62
set derate 0.05

# CLOCK TREE
set clock_leaf_size 8                       ;# the kit's fanout limit
set clock_leaf_span 50.0                   ;# diameter of a leaf's sinks, um
set clock_gate_group 8                     ;# sinks of one gate copy, at most
set clock_slew_limit 0.18                  ;# ns at the slow corner, a margin below 1.5 times the typical

# ROUTING
set signal_layers {Metal2 Metal5}
set clock_layers {Metal2 Metal5}
set supply_layers {TopMetal1 TopMetal2}
