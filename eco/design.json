{
  "top": "yambol_rx",
  "files": [
    "build/eco/src/rtl/synchronizer.v", "build/eco/src/rtl/clock_gate.v", "build/eco/src/rtl/test_clock_mux.v", "build/eco/src/rtl/sram_256x32.v", "build/eco/src/rtl/sram_256x16.v",
    "build/eco/src/rtl/clock_reset.v", "build/eco/src/rtl/adc_capture.v", "build/eco/src/rtl/adc_fifo.v", "build/eco/src/rtl/burst_detector.v", "build/eco/src/rtl/sample_buffer.v",
    "build/eco/src/rtl/lms_update.v", "build/eco/src/rtl/equalizer.v", "build/eco/src/rtl/branch_metric.v", "build/eco/src/rtl/acs_array.v", "build/eco/src/rtl/survivor_memory.v",
    "build/eco/src/rtl/ppm_demapper.v", "build/eco/src/rtl/crc32.v", "build/eco/src/rtl/deframer.v", "build/eco/src/rtl/frame_buffer.v", "build/eco/src/rtl/output_stage.v",
    "build/eco/src/rtl/spi_slave.v", "build/eco/src/rtl/register_file.v", "build/eco/src/rtl/tap_controller.v", "build/eco/src/rtl/mbist_controller.v",
    "build/eco/src/rtl/yambol_rx_core.v", "build/eco/src/rtl/yambol_rx.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "adc_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "yambol_rx_tb",
    "files": ["build/eco/src/tb/yambol_rx_tb.sv"],
    "inc": ["build/eco/src/tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=zeros", "+test=buffers", "+test=soft_reset", "+test=mbist_traffic",
                 "+test=margin", "+test=crc_error", "+test=overrun", "+test=registers", "+test=mbist",
                 "+test=resets", "+test=train"]
  },
  "spec": "doc/specification.rst",
  "model": "model/receiver.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_slots_per_kcycle", "claimed": 1000},
  "lineage": {"kind": "own", "documents": []}
}
