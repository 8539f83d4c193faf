# Equivalence of a netlist with the RTL, by eqcheck
#   make eqcheck                                 the synthesized netlist
#   make eqcheck EQ_NETLIST=build/flow/placed.v     a layout netlist with scan, in functional mode
# Each job runs in build/eqcheck/NAME/, named after the netlist.

EQ_NETLIST ?= build/synth/vpg_chip.v
EQ_NAME := $(basename $(notdir $(EQ_NETLIST)))
EQ_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQ_LIBS := $(EQ_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
           $(EQ_LIB_DIR)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
           $(EQ_LIB_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
           $(EQ_LIB_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
# The pads take their logic from a model, so the job reads no pad Liberty
EQ_PAD_MODELS := tb/pad_models.v
EQ_JOB_LIBS := $(filter-out %/sg13g2_io_slow_1p08V_3p0V_125C.lib,$(EQ_LIBS))
EQ_WALL_S ?= 3600
EQ_HINTS := build/synth/hints

# RTL in the order that design.json lists, else the package first
SYNTH_RTL ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/vpg_pkg.sv) $(filter-out rtl/vpg_pkg.sv,$(wildcard rtl/*.sv)))

comma := ,
space := $(subst x,,x x)

# A layout netlist carries scan: its shift path is compared with scan_en low.
# The chains end on the portN_data[0] output registers, whose outputs are
# functional, so no output is taken off.
EQ_HOLD ?= $(if $(filter build/synth/vpg_chip.v,$(EQ_NETLIST)),,scan_en: 0)

.PHONY: eqcheck equivalence

# The name that the rest of the project uses
equivalence: eqcheck

# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real build folder with its inputs one level down.
eqcheck: $(EQ_NETLIST) $(SYNTH_RTL) $(EQ_PAD_MODELS)
	$(eval EQ_DIR := $(realpath build)/eqcheck/$(EQ_NAME))
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top vpg_chip $(addprefix --lib ,$(EQ_LIBS)) --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(SYNTH_RTL) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp $(EQ_PAD_MODELS) $(EQ_DIR)/in/pads.v
	# Bond pads are metal only and have no logic view, so layout netlists lose them here
	sed -i '/^ *bondpad_70x70 /d' $(EQ_DIR)/in/net.v
	if [ -d $(EQ_HINTS) ]; then cp -r $(EQ_HINTS) $(EQ_DIR)/in/hints; fi
	{ echo "input_paths:"; \
	  echo "  - ['in/pads.v', 'in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/pads.v', 'in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'vpg_chip'"; \
	  echo "verilog_design2_top: 'vpg_chip'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQ_JOB_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, spi_sclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(EQ_HOLD)}"; \
	  if [ -d $(EQ_DIR)/in/hints ]; then echo "hints: ['in/hints']"; fi; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep 'Verdict' $(EQ_DIR)/eqcheck.log | tail -1; exit $$status

