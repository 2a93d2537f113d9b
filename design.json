{
  "top": "stash_slice",
  "files": [
    "rtl/whitney_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/secded_enc.sv",
    "rtl/secded_dec.sv",
    "rtl/bank_queue.sv",
    "rtl/filter_decide.sv",
    "rtl/sram_256x64.sv",
    "rtl/filter_bank.sv",
    "rtl/filter_part.sv",
    "rtl/credit_return.sv",
    "rtl/shift_fifo.sv",
    "rtl/ring_fifo.sv",
    "rtl/counter_cdc.sv",
    "rtl/settings_cdc.sv",
    "rtl/ahb_regs.sv",
    "rtl/hint_intake.sv",
    "rtl/sram_64x256.sv",
    "rtl/line_buffer.sv",
    "rtl/race_tracker.sv",
    "rtl/update_intake.sv",
    "rtl/ack_intake.sv",
    "rtl/bank_router.sv",
    "rtl/stash_egress.sv",
    "rtl/binv_egress.sv",
    "rtl/stash_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mesh",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "rst_mesh_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stash_slice_tb",
    "files": [
      "tb/stash_tb_pkg.sv",
      "tb/stash_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=spread +seed=2",
      "+test=latency +seed=3",
      "+test=race +seed=4",
      "+test=overflow +seed=5",
      "+test=ecc +seed=6",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=regs +seed=8",
      "+test=credits +seed=9",
      "+test=mixed +slice=0 +seed=10",
      "+test=clear +slice=45 +seed=13",
      "+test=resets +seed=12 +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/whitney_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "filter_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stash_slice/setup.tcl",
    "sdc": [
      "constraints/stash_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hint_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
