{
  "top": "rotorua_ude",
  "bench": {
    "top": "crossing_tb",
    "files": [
      "crossing_tb.sv"
    ],
    "plusargs": [
      "+test=core_reset_write",
      "+test=ring_reset_read",
      "+test=core_reset_pending",
      "+test=ring_reset_pending",
      "+test=core_reset_twice"
    ]
  }
}
