{
  "top": "joaquinite",
  "files": [
    "rtl/jq_icg.sv",
    "rtl/jq_sync.sv",
    "rtl/jq_reset_sync.sv",
    "rtl/jq_sram_256x256.sv",
    "rtl/jq_sram_256x64.sv",
    "rtl/jq_ingress.sv",
    "rtl/jq_dispatch.sv",
    "rtl/jq_ctx_store.sv",
    "rtl/jq_lane_stage.sv",
    "rtl/jq_issue.sv",
    "rtl/jq_hash.sv",
    "rtl/jq_window.sv",
    "rtl/jq_align.sv",
    "rtl/jq_compare.sv",
    "rtl/jq_match.sv",
    "rtl/jq_huff.sv",
    "rtl/jq_pack.sv",
    "rtl/jq_lane_queue.sv",
    "rtl/jq_lane.sv",
    "rtl/jq_merge.sv",
    "rtl/jq_mbist.sv",
    "rtl/jq_tap.sv",
    "rtl/joaquinite.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.769, "target_ns": 0.769},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "jq_tb",
    "files": ["tb/jq_tb.sv"],
    "inc": [],
    "data": ["tb/vectors"],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=one_lane",
      "+test=idle",
      "+test=swaps",
      "+test=starved +then=queue_bound",
      "+test=config",
      "+test=short_message",
      "+test=whole_messages",
      "+test=reset_core",
      "+test=reset_tap",
      "+test=mbist",
      "+test=tap +stuck_cell=u_ctx_store.u_ram.u_macro"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/joaquinite_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_full_load_bytes_per_cycle", "claimed": 2.85},
  "lineage": {"kind": "own", "documents": []}
}
