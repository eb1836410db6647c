{
  "top": "ldpc_partition",
  "files": [
    "rtl/ldpc_code_pkg.sv",
    "rtl/ldpc_partition.sv",
    "rtl/partition_control.sv",
    "rtl/schedule_walker.sv",
    "rtl/prior_unpack.sv",
    "rtl/cyclic_shifter.sv",
    "rtl/message_rotator.sv",
    "rtl/ldpc_lane.sv",
    "rtl/v2c_fifo.sv",
    "rtl/check_store.sv",
    "rtl/result_pack.sv",
    "rtl/ram_2port_128x64.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ldpc_top_tb",
    "files": [
      "rtl/ldpc_top.sv",
      "rtl/ahb_slave.sv",
      "rtl/register_file.sv",
      "rtl/handshake_crossing.sv",
      "rtl/synchronizer.sv",
      "rtl/reset_synchronizer.sv",
      "rtl/round_sequencer.sv",
      "rtl/bank_crossbar.sv",
      "rtl/soft_input_packer.sv",
      "rtl/hard_output_packer.sv",
      "rtl/ram_1port_256x256.sv",
      "rtl/pass_through_pipe.sv",
      "tb/ldpc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=config_reset",
      "+test=backpressure +seed=1",
      "+test=rounds1",
      "+test=registers",
      "+test=gated_reset +verilator+rand+reset+2",
      "+test=restart",
      "+test=config_restore"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ldpc_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
