# Synthesis of the revision's patch logic with gatesyn, onto the spare islands' kinds
.PHONY: metal-patch-synth

metal-patch-synth: metal/patch_logic.sv tools/synth_patch.tcl
	@mkdir -p build/metal/patch
	gatesyn tools/synth_patch.tcl build/metal/patch/patch_logic.v "$(SPARE_KINDS)" metal/patch_logic.sv \
		> build/metal/patch/synth.log 2>&1 || { tail -20 build/metal/patch/synth.log; exit 1; }
	@grep -E 'FLOW-040' build/metal/patch/synth.log
