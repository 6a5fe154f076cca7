{
  "top": "acq_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_512x32.sv",
    "rtl/acq_dc_removal.sv",
    "rtl/acq_gain.sv",
    "rtl/acq_pretrig_line.sv",
    "rtl/acq_iface_gate.sv",
    "rtl/acq_meas_gate.sv",
    "rtl/acq_accumulator.sv",
    "rtl/acq_mbist_stage.sv",
    "rtl/acq_channel.sv",
    "rtl/acq_setting_reg.sv",
    "rtl/acq_chan_settings.sv",
    "rtl/acq_quad_ctrl.sv",
    "rtl/acq_mbist.sv",
    "rtl/acq_quad.sv",
    "rtl/acq_clocks.sv",
    "rtl/acq_sample_in.sv",
    "rtl/metal_revision.sv",
    "rtl/acq_regport.sv",
    "rtl/acq_regbank.sv",
    "rtl/acq_shotseq.sv",
    "rtl/acq_receive_buffer.sv",
    "rtl/acq_normalizer.sv",
    "rtl/acq_readout.sv",
    "rtl/acq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_ref_i",
      "period_ns": 50,
      "target_ns": 50
    },
    {
      "port": "reg_clk_i",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_ni",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_ni",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_tb",
    "files": [
      "tb/sram_bench.sv",
      "tb/acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=average",
      "+test=mbist",
      "+test=abandon",
      "+test=limits",
      "+test=settings",
      "+test=stall",
      "+test=regs",
      "+test=resets",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=pll",
      "+test=stall_count"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "acq_pll",
    "acq_quad",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/acq_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
