{
  "top": "flip_decoder",
  "files": [
    "build/eco/framing/src/rtl/fd_pkg.sv",
    "build/eco/framing/src/rtl/fd_apb_regs.sv",
    "build/eco/framing/src/rtl/fd_check_group.sv",
    "build/eco/framing/src/rtl/fd_clock_gate.sv",
    "build/eco/framing/src/rtl/fd_config_loop.sv",
    "build/eco/framing/src/rtl/fd_core.sv",
    "build/eco/framing/src/rtl/fd_counters.sv",
    "build/eco/framing/src/rtl/fd_fifo.sv",
    "build/eco/framing/src/rtl/fd_flip_unit.sv",
    "build/eco/framing/src/rtl/fd_ingest.sv",
    "build/eco/framing/src/rtl/fd_mem_1r1w.sv",
    "build/eco/framing/src/rtl/fd_memory_pair.sv",
    "build/eco/framing/src/rtl/fd_popcount.sv",
    "build/eco/framing/src/rtl/fd_reset_sync.sv",
    "build/eco/framing/src/rtl/fd_retire.sv",
    "build/eco/framing/src/rtl/fd_rotate.sv",
    "build/eco/framing/src/rtl/fd_step_control.sv",
    "build/eco/framing/src/rtl/fd_sync_bit.sv",
    "build/eco/framing/src/rtl/fd_test_mux.sv",
    "build/eco/framing/src/rtl/flip_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flip_decoder_tb",
    "files": [
      "build/eco/framing/src/tb/fd_code_pkg.sv",
      "build/eco/framing/src/tb/fd_model_pkg.sv",
      "build/eco/framing/src/tb/flip_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=flush",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=thresholds",
      "+test=framing",
      "+test=merge",
      "+test=boundary",
      "+test=cases",
      "+test=counters",
      "+test=corrected_bits"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/framing/src/model/fd_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
