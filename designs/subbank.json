{
  "top": "subbank",
  "files": [
    "rtl/bank_pkg.sv",
    "rtl/subbank.sv",
    "rtl/subbank_beat.sv",
    "rtl/subbank_corrector.sv",
    "rtl/subbank_ecc_decoder.sv",
    "rtl/subbank_read_path.sv",
    "rtl/subbank_request.sv",
    "rtl/subbank_sequencer.sv",
    "rtl/subbank_sram_control.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_64x28.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bank_tb",
    "files": [
      "rtl/bank.sv",
      "rtl/bank_axi_slave.sv",
      "rtl/bank_fill_encoder.sv",
      "rtl/bank_issue.sv",
      "rtl/bank_mesh_station.sv",
      "rtl/bank_register_file.sv",
      "rtl/bank_request_buffer.sv",
      "rtl/bank_return.sv",
      "rtl/reset_sync.sv",
      "model/macros/fakeram7_64x256.sv",
      "model/macros/fakeram7_64x28.sv",
      "model/bank_ecc_pkg.sv",
      "model/bank_storage_pkg.sv",
      "model/register_file_pkg.sv",
      "model/bank_model_pkg.sv",
      "tb/return_scoreboard_pkg.sv",
      "tb/bank_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_subbank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=order",
      "+test=repair",
      "+test=ecc",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=reset_phase",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/subbank/setup.tcl",
    "sdc": [
      "constraints/subbank_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
