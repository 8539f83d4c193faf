# Synthesis of vpg_chip with gatesyn
#   make synth                       netlist and reports in build/synth/
#   make synth-depth FIFO_DEPTH=10   sizing trial in build/synth_scratch/depth10/

SYNTH_DIR := build/synth
SYNTH_SDC := constraints/vpg_chip.func.sdc
SYNTH_SDC_FILES := $(wildcard constraints/vpg_chip.*.sdc)

# RTL in the order that design.json lists, else the package first
SYNTH_RTL ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/vpg_pkg.sv) $(filter-out rtl/vpg_pkg.sv,$(wildcard rtl/*.sv)))

.PHONY: synth synth-depth

synth: $(SYNTH_DIR)/vpg_chip.v

$(SYNTH_DIR)/vpg_chip.v: tools/synth.tcl $(SYNTH_SDC_FILES) $(SYNTH_RTL)
	@mkdir -p $(SYNTH_DIR)
	@rm -rf $(SYNTH_DIR)/hints
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-4]' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/summary.txt

# vpg_core takes FIFO_DEPTH, which the chip top does not pass on, so a trial
# reads a copy of the top that sets it.
FIFO_DEPTH ?= 8
DEPTH_DIR := build/synth_scratch/depth$(FIFO_DEPTH)

synth-depth: tools/synth.tcl $(SYNTH_SDC_FILES) $(SYNTH_RTL)
	@mkdir -p $(DEPTH_DIR)
	sed 's/^\( *\)vpg_core u_core/\1vpg_core #(.FIFO_DEPTH($(FIFO_DEPTH))) u_core/' rtl/vpg_chip.sv > $(DEPTH_DIR)/vpg_chip.sv
	grep -q 'FIFO_DEPTH($(FIFO_DEPTH))' $(DEPTH_DIR)/vpg_chip.sv
	gatesyn tools/synth.tcl $(DEPTH_DIR) $(SYNTH_SDC) $(filter-out rtl/vpg_chip.sv,$(SYNTH_RTL)) $(DEPTH_DIR)/vpg_chip.sv > $(DEPTH_DIR)/synth.log 2>&1 || { tail -20 $(DEPTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-4]' $(DEPTH_DIR)/synth.log || true
	@cat $(DEPTH_DIR)/summary.txt
