{
  "top": "markab",
  "files": [
    "rtl/markab_pkg.sv",
    "rtl/markab_code_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/write_buffer_first.sv",
    "rtl/write_buffer_encoder.sv",
    "rtl/write_buffer_request_queue.sv",
    "rtl/write_buffer_lookup.sv",
    "rtl/write_buffer_entry_table.sv",
    "rtl/write_buffer_read_ring.sv",
    "rtl/write_buffer_candidate.sv",
    "rtl/write_buffer_fill.sv",
    "rtl/write_buffer_data_store.sv",
    "rtl/write_buffer_drain.sv",
    "rtl/write_buffer.sv",
    "rtl/link_stage.sv",
    "rtl/host_intake.sv",
    "rtl/read_queue.sv",
    "rtl/issue_queue.sv",
    "rtl/syndrome_classifier.sv",
    "rtl/read_decoder.sv",
    "rtl/return_buffer.sv",
    "rtl/response_port.sv",
    "rtl/fill_broadcast.sv",
    "rtl/drain_merge.sv",
    "rtl/candidate_steering.sv",
    "rtl/error_log.sv",
    "rtl/config_registers.sv",
    "rtl/markab.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "markab_tb",
    "files": [
      "tb/markab_tb_pkg.sv",
      "tb/markab_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=ordering",
      "+test=rmw",
      "+test=grants",
      "+test=faults",
      "+test=config",
      "+test=reset",
      "+test=link",
      "+test=workload",
      "+test=twobank",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/markab_reference.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "write_buffer"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/markab/func.sdc",
      "flow/markab/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}