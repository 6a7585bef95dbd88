{
  "top": "dtuq_pair",
  "files": [
    "rtl/dtuq_sram.sv",
    "rtl/dtuq_clock_gate.sv",
    "rtl/dtuq_tone_packer.sv",
    "rtl/dtuq_table_store.sv",
    "rtl/dtuq_byte_gather.sv",
    "rtl/dtuq_assembler.sv",
    "rtl/dtuq_return_buffer.sv",
    "rtl/dtuq_reorder_line.sv",
    "rtl/dtuq_reorder.sv",
    "rtl/dtuq_status_port.sv",
    "rtl/dtuq_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dtuq_tb",
    "files": [
      "rtl/dtuq_sync.sv",
      "rtl/dtuq_reset_sync.sv",
      "rtl/dtuq_clock_mux.sv",
      "rtl/dtuq_skid_slice.sv",
      "rtl/dtuq_olr_slice.sv",
      "rtl/dtuq_round_robin.sv",
      "rtl/dtuq_pair_stage.sv",
      "rtl/dtuq_req_column.sv",
      "rtl/dtuq_req_arbiter.sv",
      "rtl/dtuq_ret_column.sv",
      "rtl/dtuq_ret_router.sv",
      "rtl/dtuq_out_column.sv",
      "rtl/dtuq_out_merge.sv",
      "rtl/dtuq_switch_scheduler.sv",
      "rtl/dtuq_top_regs.sv",
      "rtl/dtuq_status_fanout.sv",
      "rtl/dtuq_control_column.sv",
      "rtl/dtuq_apb_slave.sv",
      "rtl/dtuq_apb_core.sv",
      "rtl/dtuq.sv",
      "tb/fakeram_256x128.sv",
      "tb/dtuq_ref_pkg.sv",
      "tb/dtuq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=full_load",
      "+test=table_switch",
      "+test=table_errors",
      "+test=reorder",
      "+test=timeout",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb_map",
      "+test=table_races"
    ],
    "instance": "dut.u_pair0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/dtuq_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dtuq_pair/config.mk",
    "sdc": [
      "flow/dtuq_pair/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
