{
  "top": "redshank_utc",
  "files": [
    "rtl/redshank_pkg.sv",
    "rtl/alloc_scheduler.sv",
    "rtl/bank_register.sv",
    "rtl/buffer_ram.sv",
    "rtl/burst_assembler.sv",
    "rtl/burst_enable_register.sv",
    "rtl/clock_gate.sv",
    "rtl/config_regs.sv",
    "rtl/descriptor_ring.sv",
    "rtl/fragmenter.sv",
    "rtl/gated_register.sv",
    "rtl/grant_queue.sv",
    "rtl/grant_ram.sv",
    "rtl/header_error_control.sv",
    "rtl/ingress_parser.sv",
    "rtl/packet_buffer.sv",
    "rtl/phy_tx.sv",
    "rtl/read_packer.sv",
    "rtl/register_queue.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_ram.sv",
    "rtl/rs_encoder.sv",
    "rtl/rs_parity_network.sv",
    "rtl/scrambler.sv",
    "rtl/shift_queue.sv",
    "rtl/status_tx.sv",
    "rtl/sync_2ff.sv",
    "rtl/word_gearbox.sv",
    "rtl/redshank_utc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_main",
      "period_ns": 0.9645,
      "target_ns": 0.9645
    },
    {
      "port": "clk_ds",
      "period_ns": 1.286,
      "target_ns": 1.286
    }
  ],
  "reset": {
    "port": "rst_main_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ds_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "redshank_utc_tb",
    "files": [
      "tb/redshank_utc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=xgs_basic",
      "+test=g50_basic",
      "+test=workload",
      "+test=errors",
      "+test=wrap",
      "+test=resets",
      "+test=config",
      "+test=frames",
      "+test=backtoback",
      "+test=laser",
      "+test=small_packets",
      "+test=short_packets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/redshank_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
