{
  "top": "cmt_slice",
  "files": [
    "rtl/common/cmt_clock_gate.sv",
    "rtl/common/cmt_sram_entry.sv",
    "rtl/common/cmt_sram_tag.sv",
    "rtl/slice/cmt_entry_store.sv",
    "rtl/slice/cmt_input_queue.sv",
    "rtl/slice/cmt_layout.sv",
    "rtl/slice/cmt_lost_table.sv",
    "rtl/slice/cmt_miss_unit.sv",
    "rtl/slice/cmt_order_table.sv",
    "rtl/slice/cmt_resize_seq.sv",
    "rtl/slice/cmt_secded_dec.sv",
    "rtl/slice/cmt_secded_enc.sv",
    "rtl/slice/cmt_tag_store.sv",
    "rtl/slice/cmt_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cmt_tb",
    "files": [
      "rtl/common/cmt_sync.sv",
      "rtl/common/cmt_reset_sync.sv",
      "rtl/top/cmt_allocator.sv",
      "rtl/top/cmt_axi_port.sv",
      "rtl/top/cmt_cmd_merge.sv",
      "rtl/top/cmt_cmd_queue.sv",
      "rtl/top/cmt_fifo.sv",
      "rtl/top/cmt_ingress.sv",
      "rtl/top/cmt_reg_block.sv",
      "rtl/top/cmt_status.sv",
      "rtl/top/cmt.sv",
      "tb/cmt_tb_pkg.sv",
      "tb/cmt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/latency_config.hex",
      "tests/cases/latency_pages.hex",
      "tests/cases/latency_free.hex",
      "tests/cases/latency_requests.hex",
      "tests/cases/latency_expect.hex",
      "tests/cases/resize_config.hex",
      "tests/cases/resize_pages.hex",
      "tests/cases/resize_free.hex",
      "tests/cases/resize_requests.hex",
      "tests/cases/resize_expect.hex"
    ],
    "instance": "dut.gen_slice[0].u_slice",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=resize +seed=2",
      "+test=misses +seed=3",
      "+test=ordering +seed=4",
      "+test=credits +seed=5",
      "+test=freelist +seed=6",
      "+test=errors +seed=7",
      "+test=resets +seed=9",
      "+test=mixed +seed=11",
      "+test=lost +seed=15",
      "+test=order_pressure +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cmt_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cmt_slice/config.mk",
    "sdc": [
      "constraints/cmt_slice.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
