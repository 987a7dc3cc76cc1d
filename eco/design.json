{
  "top": "chubut_fhbb",
  "files": [
    "build/eco1/src/rtl/sync_2ff.v",
    "build/eco1/src/rtl/reset_sync.v",
    "build/eco1/src/rtl/clock_gate.v",
    "build/eco1/src/rtl/sram_2p_256x32.v",
    "build/eco1/src/rtl/nco_quarter_table.v",
    "build/eco1/src/rtl/tone_table.v",
    "build/eco1/src/rtl/adc_capture.v",
    "build/eco1/src/rtl/hop_sequencer.v",
    "build/eco1/src/rtl/dehop_nco.v",
    "build/eco1/src/rtl/dehop_mixer.v",
    "build/eco1/src/rtl/corr_lane.v",
    "build/eco1/src/rtl/accum_threshold.v",
    "build/eco1/src/rtl/peak_select.v",
    "build/eco1/src/rtl/early_late_gate.v",
    "build/eco1/src/rtl/slicer_framer.v",
    "build/eco1/src/rtl/axis_out.v",
    "build/eco1/src/rtl/reg_port.v",
    "build/eco1/src/rtl/reg_file.v",
    "build/eco1/src/rtl/chubut_fhbb.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "cfg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chubut_fhbb_tb",
    "files": [
      "build/eco1/src/tb/chubut_fhbb_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=build/eco1/src/tests/cases/workload.txt",
      "+test=acquire_early +case=build/eco1/src/tests/cases/acquire_early.txt",
      "+test=settings_midstream +case=build/eco1/src/tests/cases/settings_midstream.txt",
      "+test=drops +case=build/eco1/src/tests/cases/drops.txt",
      "+test=clear_midstream +case=build/eco1/src/tests/cases/clear_midstream.txt",
      "+test=saturation +case=build/eco1/src/tests/cases/saturation.txt",
      "+test=backpressure +case=build/eco1/src/tests/cases/backpressure.txt",
      "+test=backpressure_truncate +case=build/eco1/src/tests/cases/backpressure_truncate.txt",
      "+test=core_reset +case=build/eco1/src/tests/cases/core_reset.txt",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=registers +verilator+rand+reset+2 +verilator+seed+7",
      "+test=axi +case=build/eco1/src/tests/cases/workload.txt +verilator+seed+3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/fhbb_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/chubut_fhbb.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_throughput_pct",
    "claimed": 100.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
