{
  "top": "vpg_chip",
  "files": [
    "build/eco/src/rtl/vpg_pkg.sv",
    "build/eco/src/rtl/bank_arbiter.sv",
    "build/eco/src/rtl/clock_ctrl.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/mbist.sv",
    "build/eco/src/rtl/pad_in.sv",
    "build/eco/src/rtl/pad_out.sv",
    "build/eco/src/rtl/port_out.sv",
    "build/eco/src/rtl/port_pins.sv",
    "build/eco/src/rtl/prefetch_fifo.sv",
    "build/eco/src/rtl/read_xbar.sv",
    "build/eco/src/rtl/reg_file.sv",
    "build/eco/src/rtl/reset_mux.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sequencer.sv",
    "build/eco/src/rtl/spi_bridge.sv",
    "build/eco/src/rtl/spi_reset_latch.sv",
    "build/eco/src/rtl/spi_slave.sv",
    "build/eco/src/rtl/sram_prog.sv",
    "build/eco/src/rtl/sram_vec.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/vec_bank.sv",
    "build/eco/src/rtl/vpg_chip.sv",
    "build/eco/src/rtl/vpg_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vpg_chip_tb",
    "files": [
      "build/eco/src/tb/vpg_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/mbist.hex",
      "tests/cases/idle.hex",
      "tests/cases/one_port.hex",
      "tests/cases/spi.hex",
      "tests/cases/sync.hex",
      "tests/cases/loops.hex",
      "tests/cases/faults.hex",
      "tests/cases/resets.hex",
      "tests/cases/traffic.hex",
      "tests/cases/fail_stop.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=idle",
      "+test=one_port",
      "+test=spi",
      "+test=sync",
      "+test=loops",
      "+test=faults",
      "+test=resets",
      "+test=traffic",
      "+test=fail_stop"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/vpg_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/vpg_chip.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
