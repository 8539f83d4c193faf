# Simulation with poppy: the four-state check after reset and the scan shift simulation
#   make xcheck                                        RTL
#   make xcheck XCHECK_DESIGN=build/synth/vpg_chip.v   a netlist, with the kit's cell models
#   make scan-sim                                      the four chains of the layout's last netlist

SIM_DIR := build/sim
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
              $(SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v \
              $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              tb/physical_cells.v
SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM := poppy sim -DFUNCTIONAL --timescale 1ns/1ps -nospecify

XCHECK_DESIGN ?= $(SIM_RTL)
XCHECK_TB ?= tb/xcheck_tb.sv
XCHECK_NAME := $(if $(filter $(SIM_RTL),$(XCHECK_DESIGN)),rtl,$(basename $(notdir $(firstword $(XCHECK_DESIGN)))))

SCAN_NETLIST ?= $(lastword $(wildcard $(LAYOUT_DIR)/2_place.v $(LAYOUT_DIR)/6_final.v))
SCAN_REPORT ?= $(LAYOUT_DIR)/scan_chains.rpt

.PHONY: xcheck scan-sim

# The design is taken as it stands, so that no synthesis or layout rule runs from here
xcheck: $(XCHECK_TB)
	@mkdir -p $(SIM_DIR)
	$(SIM) $(SIM_MODELS) $(XCHECK_DESIGN) $(XCHECK_TB) --top xcheck_tb > $(SIM_DIR)/xcheck_$(XCHECK_NAME).log 2>&1; \
		status=$$?; grep -E '^(ERROR|XCHECK)' $(SIM_DIR)/xcheck_$(XCHECK_NAME).log | tail -12; exit $$status

# The chain lengths and ends come from the stitching report, the clock edges from the netlist
scan-sim: tb/scan_shift_tb.sv tb/scan_chains.py
	@mkdir -p $(SIM_DIR)
	python3 tb/scan_chains.py --report $(SCAN_REPORT) --netlist $(SCAN_NETLIST) --out $(SIM_DIR)/scan_chains.svh
	$(SIM) +incdir+$(SIM_DIR) $(SIM_MODELS) $(SCAN_NETLIST) tb/scan_shift_tb.sv --top scan_shift_tb \
		> $(SIM_DIR)/scan_sim.log 2>&1; status=$$?; grep -E '^(ERROR|SCAN)' $(SIM_DIR)/scan_sim.log | tail -12; exit $$status
