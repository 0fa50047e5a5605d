{
  "top": "antshrike_so",
  "files": [
    "rtl/so_pkg.sv",
    "rtl/so_reg_pkg.sv",
    "rtl/macros/fakeregfile_128x64.v",
    "rtl/macros/fakeregfile_64x64.v",
    "rtl/so_sram_2p_128x64.sv",
    "rtl/so_sram_2p_64x64.sv",
    "rtl/so_clock_gate.sv",
    "rtl/so_sync.sv",
    "rtl/so_reset_sync.sv",
    "rtl/so_iso_and.sv",
    "rtl/so_iso_or.sv",
    "rtl/so_emit_port.sv",
    "rtl/so_packer.sv",
    "rtl/so_line_pool.sv",
    "rtl/so_staging.sv",
    "rtl/so_rob.sv",
    "rtl/so_alloc.sv",
    "rtl/so_writer.sv",
    "rtl/so_mbist.sv",
    "rtl/so_core.sv",
    "rtl/so_axi_slave.sv",
    "rtl/so_stream_regs.sv",
    "rtl/so_counters.sv",
    "rtl/so_power_ctrl.sv",
    "rtl/so_clamps.sv",
    "rtl/so_ao.sv",
    "rtl/antshrike_so.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "clk_axi",
      "period_ns": 2.1333,
      "target_ns": 2.1333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "antshrike_so_tb",
    "files": [
      "tb/so_tb_pkg.sv",
      "tb/antshrike_so_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misaligned",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_off",
      "+test=power",
      "+test=latency",
      "+test=commit",
      "+test=batches",
      "+test=unconfigured"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/so_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_l2_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
