# Mask change list of release 1.4's metal-only revision against its base
#   make check-mask-changes       MASK_BASE=<GDS> MASK_REVISION=<GDS> MASK_ALLOW="<layers>"
#   make check-mask-changes-bad   MASK_BASE=<GDS>

MASK_BASE ?= build/spare/layout/vpg_chip.gds
MASK_REVISION ?= build/metal/layout/vpg_chip.gds
MASK_ALLOW ?= Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
MASK_DIR ?= build/mask
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: check-mask-changes check-mask-changes-bad

check-mask-changes: flow/mask_changes.py
	@mkdir -p $(MASK_DIR)
	@$(MASK_PYTHON) flow/mask_changes.py $(MASK_BASE) $(MASK_REVISION) --allow "$(MASK_ALLOW)" \
		> $(MASK_DIR)/mask_changes.log 2>&1; status=$$?; cat $(MASK_DIR)/mask_changes.log; exit $$status

# The base with one logic cell moved by a site must fail on its instances
check-mask-changes-bad: flow/mask_changes.py tests/cases/move_gds_cell.py
	@mkdir -p $(MASK_DIR)
	$(MASK_PYTHON) tests/cases/move_gds_cell.py $(MASK_BASE) $(MASK_DIR)/moved_cell.gds
	@if $(MASK_PYTHON) flow/mask_changes.py $(MASK_BASE) $(MASK_DIR)/moved_cell.gds --allow "$(MASK_ALLOW)" \
		> $(MASK_DIR)/moved_cell.log 2>&1; then \
		cat $(MASK_DIR)/moved_cell.log; echo "Mask changes bad: FAIL, the compare passed a moved cell"; exit 1; fi
	@cat $(MASK_DIR)/moved_cell.log
	@grep -qE '^Mask changes: FAIL.*instances added, removed or moved' $(MASK_DIR)/moved_cell.log \
		|| { echo "Mask changes bad: FAIL, no failing line for the moved cell"; exit 1; }
	@echo "Mask changes bad: PASS, the compare fails a cell moved by one site"
