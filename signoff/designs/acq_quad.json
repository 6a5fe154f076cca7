{
  "top": "acq_quad",
  "files": [
    "rtl/clock_gate.sv",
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
    "rtl/acq_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_i",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_ni",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "acq_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/reset_sync.sv",
      "rtl/sync_2ff.sv",
      "rtl/acq_clocks.sv",
      "rtl/acq_sample_in.sv",
      "rtl/metal_revision.sv",
      "rtl/acq_regport.sv",
      "rtl/acq_regbank.sv",
      "rtl/acq_shotseq.sv",
      "rtl/acq_receive_buffer.sv",
      "rtl/acq_normalizer.sv",
      "rtl/acq_readout.sv",
      "rtl/acq_top.sv",
      "tb/sram_bench.sv",
      "tb/acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_quad0",
    "plusargs": [
      "+test=workload +period_of=clk",
      "+test=average +period_of=clk",
      "+test=mbist +period_of=clk",
      "+test=abandon +period_of=clk",
      "+test=limits +period_of=clk",
      "+test=settings +period_of=clk",
      "+test=stall +period_of=clk",
      "+test=regs +period_of=clk",
      "+test=resets +period_of=clk",
      "+test=reset_min +period_of=clk +verilator+rand+reset+2",
      "+test=pll +period_of=clk",
      "+test=stall_count +period_of=clk"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/quad.mk",
    "sdc": [
      "constraints/acq_quad.func.sdc"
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
