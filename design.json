{
  "top": "ldpc_top",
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
    "rtl/clock_gate.sv",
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
    "rtl/pass_through_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldpc_top_tb",
    "files": [
      "tb/ldpc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
      "+test=config_restore",
      "+test=late_abort",
      "+test=reset_pulse"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "ldpc_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ldpc_top.func.sdc"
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
