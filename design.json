{
  "top": "rotorua_ude",
  "files": [
    "rtl/ude_sync.v",
    "rtl/ude_reset_sync.v",
    "rtl/ude_clock_gate.v",
    "rtl/ude_ram_256x32.v",
    "rtl/ude_ram_256x128.v",
    "rtl/ude_ram_64x256.v",
    "rtl/ude_regfile_64x64.v",
    "rtl/ude_wr_intake.v",
    "rtl/ude_ah_cache.v",
    "rtl/ude_qp_ctx.v",
    "rtl/ude_hdr_build.v",
    "rtl/ude_rx_parse.v",
    "rtl/ude_key_check.v",
    "rtl/ude_mcast_table.v",
    "rtl/ude_replicator.v",
    "rtl/ude_claim.v",
    "rtl/ude_payload_buf.v",
    "rtl/ude_writer.v",
    "rtl/ude_cmpl.v",
    "rtl/ude_ring_node.v",
    "rtl/rotorua_ude.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rotorua_ude_tb",
    "files": [
      "tb/ude_ref_pkg.sv",
      "tb/rotorua_ude_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=alternating",
      "+test=multicast",
      "+test=cache",
      "+test=claims",
      "+test=drops",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=mixed",
      "+test=ring_flood",
      "+test=send_limits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ude_ref_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rotorua_ude.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
