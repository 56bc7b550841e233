{
  "top": "mme_slice",
  "files": [
    "rtl/padang_pkg.v",
    "rtl/clock_gate.v",
    "rtl/dequant_lane.v",
    "rtl/drain.v",
    "rtl/fp32_adder.v",
    "rtl/mme_pe.v",
    "rtl/mme_slice.v",
    "rtl/operand_skew.v",
    "rtl/partial_buffer.v",
    "rtl/pe_array.v",
    "rtl/slice_input.v",
    "rtl/slice_output.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    }
  ],
  "reset": {
    "port": "slice_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "padang_mme_tb",
    "files": [
      "rtl/async_set_flop.v",
      "rtl/dot_carry_save.v",
      "rtl/dot_input_buffer.v",
      "rtl/dot_leading_zeros.v",
      "rtl/dot_pair_product.v",
      "rtl/dot_partial_queue.v",
      "rtl/dot_prefix_adder.v",
      "rtl/dot_product_unit.v",
      "rtl/dot_significand_multiply.v",
      "rtl/isolation_and.v",
      "rtl/isolation_clamps.v",
      "rtl/operand_buffer.v",
      "rtl/operand_distribution.v",
      "rtl/operand_input.v",
      "rtl/outlier_dot.v",
      "rtl/padang_mme.v",
      "rtl/power_sequencer.v",
      "rtl/register_port.v",
      "rtl/reset_sync.v",
      "rtl/result_path.v",
      "rtl/scoreboard.v",
      "rtl/slice_clock_control.v",
      "rtl/sync_2ff.v",
      "tb/padang_mme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=depth",
      "+test=outliers",
      "+test=precision",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=sleep",
      "+test=rail_drop",
      "+test=credit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/padang_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mme_slice/config.mk",
    "sdc": [
      "constraints/mme_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
