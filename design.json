{
  "top": "bvh_encoder",
  "files": [
    "rtl/bvh_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x256.sv",
    "rtl/bus_stage.sv",
    "rtl/in_dist.sv",
    "rtl/box_area.sv",
    "rtl/lane_ingress.sv",
    "rtl/treelet_buf.sv",
    "rtl/tri_buf.sv",
    "rtl/collapse.sv",
    "rtl/offset_round.sv",
    "rtl/box_quant.sv",
    "rtl/vertex_scan.sv",
    "rtl/leaf_pack.sv",
    "rtl/leaf_comp.sv",
    "rtl/lane_egress.sv",
    "rtl/enc_lane.sv",
    "rtl/stage_fifo.sv",
    "rtl/out_arb.sv",
    "rtl/reg_if.sv",
    "rtl/csr.sv",
    "rtl/bvh_encoder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.6944, "target_ns": 0.6944},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bvh_encoder_tb",
    "files": [
      "model/bvh_model_pkg.sv",
      "tb/bench_util_pkg.sv",
      "tb/treelet_gen_pkg.sv",
      "tb/record_check_pkg.sv",
      "tb/scoreboard_pkg.sv",
      "tb/bu_driver.sv",
      "tb/l2_sink.sv",
      "tb/reg_host.sv",
      "tb/bvh_encoder_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=l2_backpressure",
      "+test=resets",
      "+test=malformed",
      "+test=leaf_split",
      "+test=addresses_links",
      "+test=enclosure",
      "+test=lane_enables",
      "+test=unshared_rate",
      "+test=stress +seed=1",
      "+test=stress +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["fakeram7_64x256", "fakeram_256x128", "fakeram_256x64", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
