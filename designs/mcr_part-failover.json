{
  "top": "mcr_part",
  "files": [
    "build/rev2/rtl/mcr_pkg.sv",
    "build/rev2/rtl/mcr_clock_gate.sv",
    "build/rev2/rtl/mcr_sync.sv",
    "build/rev2/rtl/mcr_queue_ram.sv",
    "build/rev2/rtl/mcr_ring_node.sv",
    "build/rev2/rtl/mcr_secded64_syndrome.sv",
    "build/rev2/rtl/mcr_secded64_correct.sv",
    "build/rev2/rtl/mcr_link_regs.sv",
    "build/rev2/rtl/mcr_link_dequeue.sv",
    "build/rev2/rtl/mcr_link_slice.sv",
    "build/rev2/rtl/mcr_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mcr_tb",
    "files": [
      "build/rev2/rtl/mcr_arbiter.sv",
      "build/rev2/rtl/mcr_ingress.sv",
      "build/rev2/rtl/mcr_merge.sv",
      "build/rev2/rtl/mcr_reset_sync.sv",
      "build/rev2/rtl/mcr_secded39_decode.sv",
      "build/rev2/rtl/mcr_secded39_encode.sv",
      "build/rev2/rtl/mcr_secded64_encode.sv",
      "build/rev2/rtl/mcr_table.sv",
      "build/rev2/rtl/mcr_table_ram.sv",
      "build/rev2/rtl/mcr_top.sv",
      "build/rev2/rtl/mcr_top_regs.sv",
      "build/tb-rev2/model/mcr_model.sv",
      "build/tb-rev2/tb/mcr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload +ring_ns=10",
      "+test=hold,thresholds,table,first,resets,crossing,order +ring_ns=2",
      "+test=random +seed=1 +ring_ns=2 +cycles=30000",
      "+test=random +seed=2 +ring_ns=2 +cycles=30000",
      "+test=failover,backups,refusal_reset +ring_ns=2",
      "+test=crossing +ring_ns=10 +step=6",
      "+test=random +seed=3 +ring_ns=10",
      "+test=failover +ring_ns=10 +seed=2",
      "+test=refusal_reset +ring_ns=10 +step=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/tb-rev2/model/mcr_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcr_part/settings.tcl",
    "sdc": [
      "constraints/mcr_part_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
