{
  "top": "fornacite_ce",
  "files": [
    "rtl/fce_aligner.sv",
    "rtl/fce_apb_regs.sv",
    "rtl/fce_async_fifo.sv",
    "rtl/fce_cir_ram.sv",
    "rtl/fce_clock_gate.sv",
    "rtl/fce_clock_mux.sv",
    "rtl/fce_correlator.sv",
    "rtl/fce_energy.sv",
    "rtl/fce_first_pass.sv",
    "rtl/fce_front_end.sv",
    "rtl/fce_occ.sv",
    "rtl/fce_outlier_detector.sv",
    "rtl/fce_polarity_reader.sv",
    "rtl/fce_read_pipeline.sv",
    "rtl/fce_reset_and.sv",
    "rtl/fce_reset_mux.sv",
    "rtl/fce_reset_sync.sv",
    "rtl/fce_result_port.sv",
    "rtl/fce_root_switch.sv",
    "rtl/fce_sample_domain.sv",
    "rtl/fce_seg_ram.sv",
    "rtl/fce_segment_control.sv",
    "rtl/fce_sequencer.sv",
    "rtl/fce_side_ram.sv",
    "rtl/fce_store_writer.sv",
    "rtl/fce_sts_port.sv",
    "rtl/fce_sync.sv",
    "rtl/fce_tap_round.sv",
    "rtl/fce_weight_reduction.sv",
    "rtl/fornacite_ce.sv"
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
      "tb/fornacite_ce_tb.sv"
    ],
    "inc": [
      "tb"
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
