{
  "top": "pcc",
  "files": [
    "rtl/pcc_pkg.sv",
    "rtl/pcc_sync.sv",
    "rtl/pcc_reset_sync.sv",
    "rtl/pcc_clock_gate.sv",
    "rtl/pcc_sram_512x32.sv",
    "rtl/pcc_sram_256x32.sv",
    "rtl/pcc_sine_table.sv",
    "rtl/pcc_derotator.sv",
    "rtl/pcc_apb_config_copy.sv",
    "rtl/pcc_apb_core_access.sv",
    "rtl/pcc_apb_regs.sv",
    "rtl/pcc_stream_ports.sv",
    "rtl/pcc_sequencer.sv",
    "rtl/pcc_delay_line.sv",
    "rtl/pcc_nco.sv",
    "rtl/pcc_window.sv",
    "rtl/pcc_cmac.sv",
    "rtl/pcc_filter.sv",
    "rtl/pcc_error_unit.sv",
    "rtl/pcc_lms_engine.sv",
    "rtl/pcc_dll.sv",
    "rtl/pcc_tap_access.sv",
    "rtl/pcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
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
    "top": "pcc_tb",
    "files": [
      "tb/pcc_model.sv",
      "tb/pcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tapread,tapwrap +seed=1",
      "+test=fullscale +seed=2",
      "+test=corereset,presetcut +seed=3",
      "+test=stall,drainedge +seed=4",
      "+test=tapwrite,drainmove,drainjudge +seed=5",
      "+test=dll +seed=6",
      "+test=resetsweep +seed=7",
      "+test=random +seed=8",
      "+test=cases +seed=9",
      "+test=regs +seed=10",
      "+test=dllhold,dllphase +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pcc_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pcc_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
