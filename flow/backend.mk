# Back-end stages of hfg: clock tree, routing, ECO, final database, GDS and hand-off views

include tools/backend_tools.mk

SHIFT_SDC ?= constraints/hfg_shift.sdc
BACKEND_COMMON := flow/settings.tcl flow/backend_setup.tcl flow/sequential_library.tcl flow/check_supply.tcl $(FUNC_SDC) \
	tools/backend_tools.mk
VIEWS := $(BUILD)/views

.PHONY: cts route eco finish views gds backend-images

# Report the clock arrivals, the skew and the TX lane windows of database $(1) at each corner,
# one corner a session, into $(1).clock_CORNER.rpt, with the parasitics $(2) if given.
define clock_reports
$(call layout,flow/clock_report.tcl,$(1).clock_slow.rpt,DB_IN=$(1).odb SDC=$(FUNC_SDC) CORNERS=slow $(if $(2),SPEF=$(2)))
$(call layout,flow/clock_report.tcl,$(1).clock_fast.rpt,DB_IN=$(1).odb SDC=$(FUNC_SDC) CORNERS=fast $(if $(2),SPEF=$(2)))
@cat $(1).clock_slow.rpt $(1).clock_fast.rpt
endef

# Build the clock trees, take the port budgets from them and repair at both corners, then repair
# hold in shift mode at the fast corner. Cells on paths with more setup slack (ps) than the margin
# become RVT ahead of hold repair.
CTS_VT_MARGIN := 30
$(BUILD)/cts.stamp: $(BUILD)/6_place.def $(BACKEND_COMMON) $(SHIFT_SDC) flow/cts.tcl flow/vt_recover.tcl flow/scan_order.tcl \
		flow/shift_hold.tcl flow/clock_report.tcl FORCE
	$(stamp)
$(BUILD)/7_cts.def: $(BUILD)/cts.stamp
	@echo "flow: clock tree synthesis"
	$(call layout,flow/cts.tcl,$(BUILD)/7_cts_func,DB_IN=$(BUILD)/6_place.odb SDC=$(FUNC_SDC) CTS_ARGS="$(CTS_ARGS)" \
		VT_MARGIN=$(CTS_VT_MARGIN) CTS_HOLD_ARGS="$(CTS_HOLD_ARGS)" \
		CHAINS_IN=$(BUILD)/5_stitch.chains)
	@cp $(BUILD)/7_cts_func.chains $(BUILD)/7_cts.chains
	@echo "flow: hold repair in shift mode"
	$(call layout,flow/shift_hold.tcl,$(BUILD)/7_cts,DB_IN=$(BUILD)/7_cts_func.odb SDC=$(SHIFT_SDC) CORNERS=fast \
		SHIFT_HOLD_ARGS="$(SHIFT_HOLD_ARGS)")
	$(call clock_reports,$(BUILD)/7_cts)
cts: $(BUILD)/7_cts.def

# global routing, judged by its congestion report, and repair on its parasitics
$(BUILD)/grt.stamp: $(BUILD)/7_cts.def $(BACKEND_COMMON) flow/global_route.tcl FORCE
	$(stamp)
$(BUILD)/8_grt.def: $(BUILD)/grt.stamp
	@echo "flow: global routing"
	$(call layout,flow/global_route.tcl,$(BUILD)/8_grt,DB_IN=$(BUILD)/7_cts.odb SDC=$(FUNC_SDC) \
		GRT_HOLD_ARGS="$(GRT_HOLD_ARGS)")

# detailed routing and antenna repair
$(BUILD)/route.stamp: $(BUILD)/8_grt.def $(BACKEND_COMMON) flow/route.tcl FORCE
	$(stamp)
$(BUILD)/9_route.def: $(BUILD)/route.stamp
	@echo "flow: detailed routing"
	$(call layout,flow/route.tcl,$(BUILD)/9_route,DB_IN=$(BUILD)/8_grt.odb SDC=$(FUNC_SDC) \
		DETAILED_ROUTE_ARGS="$(DETAILED_ROUTE_ARGS)")
route: $(BUILD)/9_route.def

# Sizing and hold buffers on the routed design, with the changed nets routed again. Hold is
# repaired to a margin (ps) on the extracted wires in both modes, because the sign-off timer, which
# extracts the wires with via resistance, read up to 3 ps less than the flow's after an ECO to 8 ps.
# The TX launch delay is chosen among these cells by the TX window's margins at both corners.
ECO_HOLD_MARGIN := 10
# The routed design gives its setup slack beyond this margin (ps) to RVT cells before its hold
# buffers. The margin covers the via resistance that the flow's extraction leaves out.
ECO_VT_MARGIN := 25
TX_LAUNCH_CELLS := BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L \
	HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
$(BUILD)/eco.stamp: $(BUILD)/9_route.def $(BACKEND_COMMON) $(SHIFT_SDC) flow/eco.tcl flow/vt_recover.tcl flow/tx_centre.tcl \
		flow/clock_report.tcl FORCE
	$(stamp)
$(BUILD)/10_eco.def: $(BUILD)/eco.stamp
	@echo "flow: TX launch delay candidates at each corner"
	$(call layout,flow/tx_centre.tcl,$(BUILD)/10_tx_slow.txt,DB_IN=$(BUILD)/9_route.odb SPEF=$(BUILD)/9_route.spef \
		SDC=$(FUNC_SDC) CORNERS=slow TX_LAUNCH_CELLS="$(TX_LAUNCH_CELLS)")
	$(call layout,flow/tx_centre.tcl,$(BUILD)/10_tx_fast.txt,DB_IN=$(BUILD)/9_route.odb SPEF=$(BUILD)/9_route.spef \
		SDC=$(FUNC_SDC) CORNERS=fast TX_LAUNCH_CELLS="$(TX_LAUNCH_CELLS)")
	@echo "flow: timing ECO"
	$(call layout,flow/eco.tcl,$(BUILD)/10_eco_func,DB_IN=$(BUILD)/9_route.odb SDC=$(FUNC_SDC) \
		TX_CENTRE="$(BUILD)/10_tx_slow.txt $(BUILD)/10_tx_fast.txt" VT_MARGIN=$(ECO_VT_MARGIN) \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) DETAILED_ROUTE_ARGS="$(DETAILED_ROUTE_ARGS)")
	@echo "flow: hold ECO in shift mode"
	$(call layout,flow/eco.tcl,$(BUILD)/10_eco,DB_IN=$(BUILD)/10_eco_func.odb SDC=$(SHIFT_SDC) CORNERS=fast \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) DETAILED_ROUTE_ARGS="$(DETAILED_ROUTE_ARGS)")
	$(call clock_reports,$(BUILD)/10_eco,$(BUILD)/10_eco.spef)
eco: $(BUILD)/10_eco.def

# fill, rule checks, drop estimate and the final database
$(BUILD)/finish.stamp: $(BUILD)/10_eco.def $(BACKEND_COMMON) flow/finish.tcl FORCE
	$(stamp)
$(BUILD)/11_final.def: $(BUILD)/finish.stamp
	@echo "flow: fill and final checks"
	$(call layout,flow/finish.tcl,$(BUILD)/11_final,DB_IN=$(BUILD)/10_eco.odb SDC=$(FUNC_SDC))
finish: $(BUILD)/11_final.def

# GDS by KLayout, with the platform's layer map and the kit's cells as instances
$(BUILD)/hfg.gds: $(BUILD)/11_final.def flow/gds.py
	@echo "flow: GDS"
	@klayout -zz -r flow/gds.py -rd platform=$(PLATFORM_DIR) -rd source=$(BUILD)/11_final.def \
		-rd target=$@ > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	@grep '^gds:' $(BUILD)/gds.log
gds: $(BUILD)/hfg.gds

# Hand-off views: abstract and netlist in one session, the parasitics from the final DEF, then the
# Liberty view of each corner in a session of its own, from the constraints without set_driving_cell.
$(VIEWS)/hfg.lef $(VIEWS)/hfg.v &: $(BUILD)/11_final.def $(BACKEND_COMMON) flow/views.tcl
	@echo "flow: abstract and netlist"
	$(call layout,flow/views.tcl,$(VIEWS)/hfg,DB_IN=$(BUILD)/11_final.odb SDC=$(FUNC_SDC) VIEW=layout)

# The parasitics come from the open extractor, because the router's own leaves out via resistance.
$(VIEWS)/hfg.spef: $(BUILD)/11_final.def $(PLATFORM_DIR)/setRC.tcl flow/settings.tcl flow/views_spef.tcl
	@echo "flow: parasitics"
	@mkdir -p $(@D)
	@DEF=$(BUILD)/11_final.def OUT=$@ openroad -no_splash -threads $(THREADS) -exit flow/views_spef.tcl > $@.log 2>&1 \
		|| { tail -20 $@.log; exit 1; }
	@grep '^views spef:' $@.log

$(VIEWS)/hfg_%.lib: $(VIEWS)/hfg.spef $(VIEWS)/timing_func.sdc
	@echo "flow: timing view at the $* corner"
	$(call layout,flow/views.tcl,$@,DB_IN=$(BUILD)/11_final.odb SDC=$(VIEWS)/timing_func.sdc VIEW=timing \
		CORNERS=$* SPEF=$(VIEWS)/hfg.spef)

# free spare cells of the final layout, for metal-only ECOs
$(VIEWS)/hfg_spares.csv: $(BUILD)/11_final.def scripts/spare_list.py scripts/check_spares.py
	@echo "flow: spare cell list"
	$(PYTHON) scripts/spare_list.py --def $< --output $@

views: $(VIEWS)/hfg.lef $(VIEWS)/hfg.v $(VIEWS)/hfg.spef $(VIEWS)/hfg_slow.lib $(VIEWS)/hfg_typical.lib $(VIEWS)/hfg_fast.lib \
	$(VIEWS)/hfg_spares.csv views-sdc views-pins

# pictures of the routed layout and of the clock tree
$(BUILD)/10_eco.png $(BUILD)/10_eco_tree.png &: $(BUILD)/10_eco.def flow/layout_images.tcl
	@echo "flow: layout and clock tree pictures"
	@DEF=$(BUILD)/10_eco.def LAYOUT_IMAGE=$(abspath $(BUILD)/10_eco.png) TREE_IMAGE=$(abspath $(BUILD)/10_eco_tree.png) \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/layout_images.tcl > $(BUILD)/images.log 2>&1 \
		|| { tail -20 $(BUILD)/images.log; exit 1; }
backend-images: $(BUILD)/10_eco.png $(BUILD)/10_eco_tree.png $(BUILD)/floorplan.png
