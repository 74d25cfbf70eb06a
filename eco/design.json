{
  "top": "brx",
  "files": [
    "build/eco1/src/rtl/brx_pkg.sv",
    "build/eco1/src/rtl/brx_uwd_coeff_pkg.sv",
    "build/eco1/src/rtl/brx_sync.sv",
    "build/eco1/src/rtl/brx_reset_sync.sv",
    "build/eco1/src/rtl/brx_handshake.sv",
    "build/eco1/src/rtl/brx_clock_gate.sv",
    "build/eco1/src/rtl/brx_sram.sv",
    "build/eco1/src/rtl/brx_capture.sv",
    "build/eco1/src/rtl/brx_uwd_segment.sv",
    "build/eco1/src/rtl/brx_uwd_bin.sv",
    "build/eco1/src/rtl/brx_uwd_energy.sv",
    "build/eco1/src/rtl/brx_uwd.sv",
    "build/eco1/src/rtl/brx_cordic.sv",
    "build/eco1/src/rtl/brx_freq.sv",
    "build/eco1/src/rtl/brx_phase.sv",
    "build/eco1/src/rtl/brx_header.sv",
    "build/eco1/src/rtl/brx_process.sv",
    "build/eco1/src/rtl/brx_readmux.sv",
    "build/eco1/src/rtl/brx_sequencer.sv",
    "build/eco1/src/rtl/brx_apb.sv",
    "build/eco1/src/rtl/brx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "brx_tb",
    "files": [
      "build/eco1/src/tb/brx_tb_port_check.sv",
      "build/eco1/src/tb/brx_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=idle",
      "+test=doppler",
      "+test=ring",
      "+test=readback",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=window",
      "+test=registers",
      "+test=paced",
      "+test=no_ack"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/brx_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/brx_func.sdc"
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