{
  "top": "efe_tx",
  "files": [
    "rtl/efe_pkg.sv",
    "rtl/efe_clock_gate.sv",
    "rtl/efe_regfile_128x64.sv",
    "rtl/efe_ram_256x128.sv",
    "rtl/tx_ingress.sv",
    "rtl/tx_lookup.sv",
    "rtl/tx_steer.sv",
    "rtl/tx_link.sv",
    "rtl/tx_replay.sv",
    "rtl/tx_config.sv",
    "rtl/efe_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "marietta_efe_tb",
    "files": [
      "rtl/lane_rx.sv",
      "rtl/lane_window.sv",
      "rtl/lane_rob.sv",
      "rtl/lane_release.sv",
      "rtl/lane_ack.sv",
      "rtl/lane_queue.sv",
      "rtl/efe_lane.sv",
      "rtl/top_reset_tree.sv",
      "rtl/top_port_strip.sv",
      "rtl/top_ingress_station.sv",
      "rtl/top_config_decoder.sv",
      "rtl/top_merge.sv",
      "rtl/top_ack_station.sv",
      "rtl/top_counter_station.sv",
      "rtl/marietta_efe.sv",
      "tb/efe_ref_pkg.sv",
      "tb/efe_env_pkg.sv",
      "tb/marietta_efe_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tx",
    "plusargs": [
      "+test=inorder +seed=1",
      "+test=disorder +seed=2",
      "+test=loss +seed=3",
      "+test=sack +sack=32 +seed=4",
      "+test=sack +sack=128 +seed=5",
      "+test=config +seed=6",
      "+test=reset,resetflags +seed=7,17",
      "+test=restart,stuck,oldstream,openedge +seed=8,13,15,16",
      "+test=stall,interval +seed=9,14",
      "+test=ingress,alternate +seed=10,17",
      "+test=twolane +seed=11",
      "+test=workload +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/efe_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/efe_tx.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gevents_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
