{
  "top": "vpg_chip",
  "files": [
    "rtl/vpg_pkg.sv",
    "rtl/bank_arbiter.sv",
    "rtl/clock_ctrl.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/mbist.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/port_out.sv",
    "rtl/port_pins.sv",
    "rtl/prefetch_fifo.sv",
    "rtl/read_xbar.sv",
    "rtl/reg_file.sv",
    "rtl/reset_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sequencer.sv",
    "rtl/spi_bridge.sv",
    "rtl/spi_reset_latch.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_prog.sv",
    "rtl/sram_vec.sv",
    "rtl/sync_2ff.sv",
    "rtl/vec_bank.sv",
    "rtl/vpg_chip.sv",
    "rtl/vpg_core.sv"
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
      "tb/vpg_chip_tb.sv"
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
      "tests/cases/traffic.hex"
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
      "+test=traffic"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vpg_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/vpg_chip.func.sdc"]},
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
