{
  "top": "vpg_chip",
  "files": [
    "build/r15/src/rtl/vpg_pkg.sv",
    "build/r15/src/rtl/bank_arbiter.sv",
    "build/r15/src/rtl/clock_ctrl.sv",
    "build/r15/src/rtl/clock_gate.sv",
    "build/r15/src/rtl/clock_mux.sv",
    "build/r15/src/rtl/mbist.sv",
    "build/r15/src/rtl/pad_in.sv",
    "build/r15/src/rtl/pad_out.sv",
    "build/r15/src/rtl/port_out.sv",
    "build/r15/src/rtl/port_pins.sv",
    "build/r15/src/rtl/prefetch_fifo.sv",
    "build/r15/src/rtl/read_xbar.sv",
    "build/r15/src/rtl/reg_file.sv",
    "build/r15/src/rtl/reset_mux.sv",
    "build/r15/src/rtl/reset_sync.sv",
    "build/r15/src/rtl/sequencer.sv",
    "build/r15/src/rtl/spi_bridge.sv",
    "build/r15/src/rtl/spi_reset_latch.sv",
    "build/r15/src/rtl/spi_slave.sv",
    "build/r15/src/rtl/sram_prog.sv",
    "build/r15/src/rtl/sram_vec.sv",
    "build/r15/src/rtl/sync_2ff.sv",
    "build/r15/src/rtl/vec_bank.sv",
    "build/r15/src/rtl/vpg_chip.sv",
    "build/r15/src/rtl/vpg_core.sv"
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
      "build/r15/src/tb/vpg_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/metal_workload.hex",
      "tests/cases/metal_mbist.hex",
      "tests/cases/metal_idle.hex",
      "tests/cases/metal_one_port.hex",
      "tests/cases/metal_spi.hex",
      "tests/cases/metal_sync.hex",
      "tests/cases/metal_loops.hex",
      "tests/cases/metal_faults.hex",
      "tests/cases/metal_resets.hex",
      "tests/cases/metal_traffic.hex",
      "tests/cases/metal_fail_stop.hex",
      "tests/cases/metal_fail_low.hex",
      "tests/cases/metal_rate.hex",
      "tests/cases/metal_sync_chain.hex",
      "tests/cases/metal_sync_stop.hex",
      "tests/cases/metal_underrun.hex",
      "tests/cases/metal_sync_row.hex",
      "tests/cases/metal_sync_search.hex"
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
      "+test=fail_stop",
      "+test=fail_low"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/r15/src/model/vpg_model.py",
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
