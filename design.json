{
  "top": "dulcimer_imm",
  "files": [
    "rtl/dulcimer_pkg.sv",
    "rtl/isa_pkg.sv",
    "rtl/schedule_pkg.sv",
    "rtl/apb_registers.sv",
    "rtl/clock_gate.sv",
    "rtl/config_crossing.sv",
    "rtl/cordic.sv",
    "rtl/detection_buffer.sv",
    "rtl/dulcimer_imm.sv",
    "rtl/fp32_fma.sv",
    "rtl/mixing_unit.sv",
    "rtl/operand_bank.sv",
    "rtl/pe.sv",
    "rtl/reset_sync.sv",
    "rtl/return_path.sv",
    "rtl/revision_id.sv",
    "rtl/rsqrt_seed.sv",
    "rtl/sequencer.sv",
    "rtl/sram_256x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/track_buffer.sv"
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
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "dulcimer_imm_tb",
    "files": [
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/dulcimer_imm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=init",
      "+test=backpressure",
      "+test=commit",
      "+test=turn_gate",
      "+test=ct_turns",
      "+test=errors",
      "+test=azimuth_wrap",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=cycles",
      "+test=apb_map"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scan_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
