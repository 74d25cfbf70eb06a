{
  "top": "brx",
  "files": [
    "rtl/brx_pkg.sv",
    "rtl/brx_uwd_coeff_pkg.sv",
    "rtl/brx_sync.sv",
    "rtl/brx_reset_sync.sv",
    "rtl/brx_handshake.sv",
    "rtl/brx_clock_gate.sv",
    "rtl/brx_sram.sv",
    "rtl/brx_capture.sv",
    "rtl/brx_uwd_segment.sv",
    "rtl/brx_uwd_bin.sv",
    "rtl/brx_uwd_energy.sv",
    "rtl/brx_uwd.sv",
    "rtl/brx_cordic.sv",
    "rtl/brx_freq.sv",
    "rtl/brx_phase.sv",
    "rtl/brx_header.sv",
    "rtl/brx_process.sv",
    "rtl/brx_readmux.sv",
    "rtl/brx_sequencer.sv",
    "rtl/brx_apb.sv",
    "rtl/brx.sv"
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
      "tb/brx_tb_port_check.sv",
      "tb/brx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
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