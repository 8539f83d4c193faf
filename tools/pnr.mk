# Place and route with laypnr: one session for each stage, database and DEF out

PNR := laypnr
PNR_OPTIONS := -threads $(FLOW_THREADS) -no_splash -exit
pnr_stage = $(PNR) $(PNR_OPTIONS) flow/$(1).tcl

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/floorplan.stamp
	FLOW_NETLIST=$(NETLIST) FLOW_SDC="$(FLOW_SDC)" \
		$(call pnr_stage,floorplan) > $(LAYOUT_DIR)/floorplan.log 2>&1 || { tail -20 $(LAYOUT_DIR)/floorplan.log; exit 1; }
	@grep -E '^(Floorplan|Scan):' $(LAYOUT_DIR)/floorplan.log

$(LAYOUT_DIR)/1_floorplan.def: $(LAYOUT_DIR)/1_floorplan.odb

$(LAYOUT_DIR)/2_place.odb: $(LAYOUT_DIR)/place.stamp
	FLOW_DB=$(LAYOUT_DIR)/1_floorplan.odb FLOW_SDC="$(FLOW_SDC)" \
		$(call pnr_stage,place) > $(LAYOUT_DIR)/place.log 2>&1 || { tail -20 $(LAYOUT_DIR)/place.log; exit 1; }
	@grep -E '^(Scan):' $(LAYOUT_DIR)/place.log
	@sed -n '1,6p' $(LAYOUT_DIR)/place_checks.rpt

$(LAYOUT_DIR)/2_place.def $(LAYOUT_DIR)/2_place.v: $(LAYOUT_DIR)/2_place.odb
