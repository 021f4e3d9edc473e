# Floorplan picture of hfg

.PHONY: floorplan-image

# SRAMs, cells by RTL unit, pin groups and the clock root of the final layout. KLayout runs with
# -z on an offscreen display rather than with -zz, because drawing text needs its GUI application.
$(BUILD)/floorplan.png: $(BUILD)/11_final.def flow/floorplan_image.py
	@echo "flow: floorplan picture"
	@QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd platform=$(PLATFORM_DIR) -rd source=$(BUILD)/11_final.def \
		-rd target=$(abspath $@) -r flow/floorplan_image.py > $(BUILD)/floorplan_image.log 2>&1 \
		|| { tail -20 $(BUILD)/floorplan_image.log; exit 1; }
	@grep '^floorplan_image: wrote' $(BUILD)/floorplan_image.log
floorplan-image: $(BUILD)/floorplan.png
