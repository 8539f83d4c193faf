{
  "top": "vpg_chip",
  "files": [
    "build/r15_125/src/rtl/vpg_pkg.sv",
    "build/r15_125/src/rtl/bank_arbiter.sv",
    "build/r15_125/src/rtl/clock_ctrl.sv",
    "build/r15_125/src/rtl/clock_gate.sv",
    "build/r15_125/src/rtl/clock_mux.sv",
    "build/r15_125/src/rtl/mbist.sv",
    "build/r15_125/src/rtl/pad_in.sv",
    "build/r15_125/src/rtl/pad_out.sv",
    "build/r15_125/src/rtl/port_out.sv",
    "build/r15_125/src/rtl/port_pins.sv",
    "build/r15_125/src/rtl/prefetch_fifo.sv",
    "build/r15_125/src/rtl/read_xbar.sv",
    "build/r15_125/src/rtl/reg_file.sv",
    "build/r15_125/src/rtl/reset_mux.sv",
    "build/r15_125/src/rtl/reset_sync.sv",
    "build/r15_125/src/rtl/sequencer.sv",
    "build/r15_125/src/rtl/spi_bridge.sv",
    "build/r15_125/src/rtl/spi_reset_latch.sv",
    "build/r15_125/src/rtl/spi_slave.sv",
    "build/r15_125/src/rtl/sram_prog.sv",
    "build/r15_125/src/rtl/sram_vec.sv",
    "build/r15_125/src/rtl/sync_2ff.sv",
    "build/r15_125/src/rtl/vec_bank.sv",
    "build/r15_125/src/rtl/vpg_chip.sv",
    "build/r15_125/src/rtl/vpg_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
      "build/r15_125/src/tb/vpg_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload_125.hex",
      "tests/cases/mbist.hex",
      "tests/cases/idle_125.hex",
      "tests/cases/one_port_125.hex",
      "tests/cases/spi_125.hex",
      "tests/cases/sync_125.hex",
      "tests/cases/loops_125.hex",
      "tests/cases/faults_125.hex",
      "tests/cases/resets_125.hex",
      "tests/cases/traffic_125.hex",
      "tests/cases/fail_stop_125.hex",
      "tests/cases/rate_125.hex",
      "tests/cases/sync_chain_125.hex",
      "tests/cases/sync_stop_125.hex",
      "tests/cases/underrun_125.hex",
      "tests/cases/sync_row_125.hex",
      "tests/cases/sync_search_125.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload_125",
      "+test=mbist",
      "+test=idle_125",
      "+test=one_port_125",
      "+test=spi_125",
      "+test=sync_125",
      "+test=loops_125",
      "+test=faults_125",
      "+test=resets_125",
      "+test=traffic_125",
      "+test=fail_stop_125"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/r15_125/src/model/vpg_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/vpg_chip_125.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
