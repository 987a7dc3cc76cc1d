{
  "top": "chubut_fhbb",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/reset_combine.v",
    "rtl/clock_gate.v",
    "rtl/sram_2p_256x32.v",
    "rtl/nco_quarter_table.v",
    "rtl/tone_table.v",
    "rtl/adc_capture.v",
    "rtl/hop_sequencer.v",
    "rtl/dehop_nco.v",
    "rtl/dehop_mixer.v",
    "rtl/corr_lane.v",
    "rtl/accum_threshold.v",
    "rtl/peak_select.v",
    "rtl/early_late_gate.v",
    "rtl/slicer_framer.v",
    "rtl/axis_out.v",
    "rtl/reg_port.v",
    "rtl/reg_file.v",
    "rtl/chubut_fhbb.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 6.944, "target_ns": 6.944},
    {"port": "cfg_clk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "chubut_fhbb_tb",
    "files": ["tb/chubut_fhbb_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=tests/cases/workload.txt",
      "+test=acquire_early +case=tests/cases/acquire_early.txt +case2=tests/cases/hop_length_tracking.txt",
      "+test=settings_midstream +case=tests/cases/settings_midstream.txt +case2=tests/cases/stop_late_window.txt",
      "+test=drops +case=tests/cases/drops.txt",
      "+test=clear_midstream +case=tests/cases/clear_midstream.txt +case2=tests/cases/eval_hop_length.txt",
      "+test=saturation +case=tests/cases/saturation.txt",
      "+test=backpressure +case=tests/cases/backpressure.txt",
      "+test=backpressure_truncate +case=tests/cases/backpressure_truncate.txt +case2=tests/cases/elg_enable_tracking.txt",
      "+test=core_reset +case=tests/cases/core_reset.txt",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=registers +verilator+rand+reset+2 +verilator+seed+7",
      "+test=axi +case=tests/cases/workload.txt +verilator+seed+3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fhbb_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/chubut_fhbb.func.sdc"]},
  "goal": {"figure": "bench_sample_throughput_pct", "claimed": 100.0},
  "lineage": {"kind": "own", "documents": []}
}
