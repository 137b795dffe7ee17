{
  "top": "gstm_bank_group",
  "files": [
    "rtl/gstm_pkg.sv",
    "rtl/gstm_clock_gate.sv",
    "rtl/gstm_sram_256x128.sv",
    "rtl/gstm_bank_arbiter.sv",
    "rtl/gstm_bank_column.sv",
    "rtl/gstm_bank_group.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "gstm_tb",
    "files": [
      "rtl/gstm_clock_mux.sv",
      "rtl/gstm_sync.sv",
      "rtl/gstm_reset_sync.sv",
      "rtl/gstm_sram_64x256.sv",
      "rtl/gstm_sram_32x46.sv",
      "rtl/gstm_mapper.sv",
      "rtl/gstm_core_port.sv",
      "rtl/gstm_prefetch_queue.sv",
      "rtl/gstm_prefetch_drain.sv",
      "rtl/gstm_prefetch.sv",
      "rtl/gstm_ahb_regs.sv",
      "rtl/gstm_sensor_if.sv",
      "rtl/gstm_response_merge.sv",
      "rtl/gstm.sv",
      "tb/gstm_sensor_env.sv",
      "tb/gstm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank_group0",
    "plusargs": [
      "+test=workload",
      "+test=clamp",
      "+test=merge_aging",
      "+test=partitions",
      "+test=prefetch",
      "+test=swap",
      "+test=core_reset",
      "+test=fabric_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gstm_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["flow/gstm_bank_group/func.sdc", "flow/gstm_bank_group/shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
