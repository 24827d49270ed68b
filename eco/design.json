{
  "top": "fornacite_ce",
  "files": [
    "build/eco/tree/rtl/fce_aligner.sv",
    "build/eco/tree/rtl/fce_apb_regs.sv",
    "build/eco/tree/rtl/fce_async_fifo.sv",
    "build/eco/tree/rtl/fce_cir_ram.sv",
    "build/eco/tree/rtl/fce_clock_gate.sv",
    "build/eco/tree/rtl/fce_clock_mux.sv",
    "build/eco/tree/rtl/fce_correlator.sv",
    "build/eco/tree/rtl/fce_energy.sv",
    "build/eco/tree/rtl/fce_first_pass.sv",
    "build/eco/tree/rtl/fce_front_end.sv",
    "build/eco/tree/rtl/fce_occ.sv",
    "build/eco/tree/rtl/fce_outlier_detector.sv",
    "build/eco/tree/rtl/fce_polarity_reader.sv",
    "build/eco/tree/rtl/fce_read_pipeline.sv",
    "build/eco/tree/rtl/fce_reset_sync.sv",
    "build/eco/tree/rtl/fce_result_port.sv",
    "build/eco/tree/rtl/fce_root_switch.sv",
    "build/eco/tree/rtl/fce_sample_domain.sv",
    "build/eco/tree/rtl/fce_seg_ram.sv",
    "build/eco/tree/rtl/fce_segment_control.sv",
    "build/eco/tree/rtl/fce_sequencer.sv",
    "build/eco/tree/rtl/fce_side_ram.sv",
    "build/eco/tree/rtl/fce_store_writer.sv",
    "build/eco/tree/rtl/fce_sts_port.sv",
    "build/eco/tree/rtl/fce_sync.sv",
    "build/eco/tree/rtl/fce_tap_round.sv",
    "build/eco/tree/rtl/fce_weight_reduction.sv",
    "build/eco/tree/rtl/fornacite_ce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 8.0128,
      "target_ns": 8.0128
    },
    {
      "port": "clk_est",
      "period_ns": 8.3333,
      "target_ns": 8.3333
    },
    {
      "port": "pclk",
      "period_ns": 20.8333,
      "target_ns": 20.8333
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_est_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low"
    },
    {
      "port": "presetn",
      "active": "low"
    }
  ],
  "bench": {
    "top": "fornacite_ce_tb",
    "files": [
      "build/eco/tree/tb/fornacite_ce_tb.sv"
    ],
    "inc": [
      "build/eco/tree/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=passes",
      "+test=window",
      "+test=reset_smp",
      "+test=reset_est",
      "+test=reset_apb",
      "+test=reset_all +seed=7",
      "+test=reset_all +seed=11",
      "+test=reset_stopped",
      "+test=first_access",
      "+test=errors",
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fornacite_ce_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fornacite_ce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
