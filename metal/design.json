{
  "top": "vpg_chip",
  "files": [
    "build/metal/src/rtl/vpg_pkg.sv",
    "build/metal/src/rtl/bank_arbiter.sv",
    "build/metal/src/rtl/clock_ctrl.sv",
    "build/metal/src/rtl/clock_gate.sv",
    "build/metal/src/rtl/clock_mux.sv",
    "build/metal/src/rtl/mbist.sv",
    "build/metal/src/rtl/pad_in.sv",
    "build/metal/src/rtl/pad_out.sv",
    "build/metal/src/rtl/port_out.sv",
    "build/metal/src/rtl/port_pins.sv",
    "build/metal/src/rtl/prefetch_fifo.sv",
    "build/metal/src/rtl/read_xbar.sv",
    "build/metal/src/rtl/reg_file.sv",
    "build/metal/src/rtl/reset_mux.sv",
    "build/metal/src/rtl/reset_sync.sv",
    "build/metal/src/rtl/sequencer.sv",
    "build/metal/src/rtl/spi_bridge.sv",
    "build/metal/src/rtl/spi_reset_latch.sv",
    "build/metal/src/rtl/spi_slave.sv",
    "build/metal/src/rtl/sram_prog.sv",
    "build/metal/src/rtl/sram_vec.sv",
    "build/metal/src/rtl/sync_2ff.sv",
    "build/metal/src/rtl/vec_bank.sv",
    "build/metal/src/rtl/vpg_chip.sv",
    "build/metal/src/rtl/vpg_core.sv"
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
      "build/metal/src/tb/vpg_chip_tb.sv"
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
      "tests/cases/metal_fail_low.hex"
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
  "model": "build/metal/src/model/vpg_model.py",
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
