{
  "top": "gatun_sar_4bank",
  "files": [
    "rtl/sar_pkg.sv",
    "rtl/sar_ack_generator.sv",
    "rtl/sar_sram_2p.sv",
    "rtl/sar_ack_in_queue.sv",
    "rtl/sar_ack_out_queue.sv",
    "rtl/sar_ahb_slave.sv",
    "rtl/sar_register_bank.sv",
    "rtl/sar_sync.sv",
    "rtl/sar_ahb_registers.sv",
    "rtl/sar_reset_sync.sv",
    "rtl/sar_clock_reset.sv",
    "rtl/sar_loss_inference.sv",
    "rtl/sar_path_picker.sv",
    "rtl/sar_clock_gate.sv",
    "rtl/sar_prefix_or.sv",
    "rtl/sar_sram_sp.sv",
    "rtl/sar_reassembly_bank.sv",
    "rtl/sar_retransmit.sv",
    "rtl/sar_rx_steering.sv",
    "rtl/sar_segmenter.sv",
    "rtl/sar_send_intake.sv",
    "rtl/sar_tx_output.sv",
    "rtl/gatun_sar.sv",
    "rtl/gatun_sar_4bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gatun_sar_tb",
    "files": [
      "tb/models/ICGx2_ASAP7_75t_L.v",
      "tb/models/OAI22x1_ASAP7_75t_L.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeregfile_128x64.v",
      "tb/models/fakeregfile_64x64.v",
      "tb/sar_tb_pkg.sv",
      "tb/gatun_sar_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=loss",
      "+test=reorder",
      "+test=bank_conflict",
      "+test=backpressure",
      "+test=window",
      "+test=total_loss",
      "+test=strip",
      "+test=sweep",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset"
    ],
    "defines": {
      "BENCH_TOP": "gatun_sar_4bank",
      "BENCH_BANKS": 4
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/gatun_sar_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": [
    {
      "figure": "bench_tx_packets_per_cycle",
      "claimed": null
    },
    {
      "figure": "bench_rx_packets_per_cycle",
      "claimed": null
    }
  ],
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
