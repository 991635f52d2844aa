{
  "top": "eoc_partition",
  "files": [
    "rtl/lib/eoc_clock_gate.sv",
    "rtl/lib/eoc_sram_1p.sv",
    "rtl/partition/eoc_bank_pairs.sv",
    "rtl/partition/eoc_drain.sv",
    "rtl/partition/eoc_extractor.sv",
    "rtl/partition/eoc_frame_buffer.sv",
    "rtl/partition/eoc_partition.sv",
    "rtl/partition/eoc_partition_regs.sv",
    "rtl/partition/eoc_record_build.sv",
    "rtl/partition/eoc_row_fifo.sv",
    "rtl/partition/eoc_row_input.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.2,
      "target_ns": 7.2
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "eoc_tb",
    "files": [
      "rtl/lib/eoc_reset_sync.sv",
      "rtl/lib/eoc_sram_2p.sv",
      "rtl/top/eoc_clock_reset.sv",
      "rtl/top/eoc_config_relay.sv",
      "rtl/top/eoc_config_slave.sv",
      "rtl/top/eoc_core_registers.sv",
      "rtl/top/eoc_fifo_pointers.sv",
      "rtl/top/eoc_merger.sv",
      "rtl/top/eoc_output_fifo.sv",
      "rtl/top/eoc_packer.sv",
      "rtl/top/eoc_record_relay.sv",
      "rtl/top/eoc_stream_output.sv",
      "rtl/top/eoc_top.sv",
      "model/eoc_model_pkg.sv",
      "tb/eoc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=toggle +seed=2",
      "+test=corner +seed=3",
      "+test=dense +seed=4",
      "+test=overload +seed=5",
      "+test=late +seed=6",
      "+test=stall +seed=7",
      "+test=registers +seed=8",
      "+test=transfer +seed=9",
      "+test=resets +seed=10",
      "+test=resets +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eoc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/eoc_partition/config.mk",
    "sdc": [
      "constraints/eoc_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
