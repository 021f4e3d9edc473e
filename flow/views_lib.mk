# Pin table, typical timing view and Liberty readback of the hand-off views

LIBERTY_CORNERS := slow typical fast
LIBERTY_READBACK_JOBS := 3

.PHONY: views-pins views-typical liberty-readback

# pin table of the final layout, in order along each edge
$(VIEWS)/hfg_pins.csv: $(BUILD)/11_final.def flow/pin_table.py
	@mkdir -p $(@D)
	$(PYTHON) flow/pin_table.py --def $< --output $@
views-pins: $(VIEWS)/hfg_pins.csv

# The typical view comes from the rule of the other corners, with CORNERS=typical.
views-typical: $(VIEWS)/hfg_typical.lib

# The timing views take the tool set's timer settings for them, and are written again when those
# settings or the view script change.
export VIEW_TIMING_SETTINGS := tools/views_timing.tcl
$(foreach corner,$(LIBERTY_CORNERS),$(VIEWS)/hfg_$(corner).lib): flow/views.tcl $(VIEW_TIMING_SETTINGS)

# Read each timing view back against the abstract, the netlist and the layout's port timing, and
# keep the report beside the views. The timer sessions run a few at a time, one thread each.
liberty-readback: $(foreach corner,$(LIBERTY_CORNERS),$(VIEWS)/hfg_$(corner).lib) $(VIEWS)/hfg.spef
	$(PYTHON) scripts/liberty_readback.py --views $(VIEWS) --def $(BUILD)/11_final.def --sdc $(FUNC_SDC) \
		--corners $(LIBERTY_CORNERS) --work $(BUILD)/liberty_readback --jobs $(LIBERTY_READBACK_JOBS)
