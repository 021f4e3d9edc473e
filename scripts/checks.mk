# Project checks of the targets that sign-off does not measure

include tools/checks_tools.mk

# Check the final layout, its parasitics and its netlist by default. Give another database on the
# command line, such as make check-clock-tree CHECK_DEF=build/hfg/7_cts.def CHECK_SPEF=
CHECK_DEF ?= build/hfg/11_final.def
CHECK_SPEF ?= build/hfg/10_eco.spef
CHECK_NETLIST ?= build/hfg/11_final.v
CHECK_CHAINS ?= build/hfg/7_cts.chains
CHECK_SYNTH_NETLIST ?= build/hfg/synth/hfg.v
CHECK_SPEF_OPTION = $(if $(CHECK_SPEF),--spef $(CHECK_SPEF))

check_outline_command = $(PYTHON) scripts/check_outline.py --def $(CHECK_DEF)
check_slvt_command = $(PYTHON) scripts/check_slvt.py --netlist $(CHECK_NETLIST)
check_clock_gating_command = $(PYTHON) scripts/check_clock_gating.py --netlist $(CHECK_NETLIST) \
	--list build/checks/ungated_flops.txt
check_clock_tree_command = $(PYTHON) scripts/check_clock_tree.py --def $(CHECK_DEF) $(CHECK_SPEF_OPTION)
check_rx_spread_command = $(PYTHON) scripts/check_rx_spread.py --def $(CHECK_DEF) $(CHECK_SPEF_OPTION)
check_tx_window_command = $(PYTHON) scripts/check_tx_window.py --def $(CHECK_DEF) $(CHECK_SPEF_OPTION)
check_idle_power_command = $(PYTHON) scripts/check_idle_power.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) \
	$(CHECK_SPEF_OPTION)
check_scan_shift_command = $(PYTHON) scripts/check_scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS)
check_scan_order_command = $(PYTHON) scripts/check_floorplan.py --def $(CHECK_DEF) --chains $(CHECK_CHAINS) \
	--settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef --leaf-order
report_instances_command = $(PYTHON) scripts/instance_report.py --netlist $(CHECK_NETLIST) \
	--synth $(CHECK_SYNTH_NETLIST) --output build/checks/instances.rpt
check_reset_x_command = $(PYTHON) scripts/check_reset_x.py
check_reset_x_netlist_command = $(PYTHON) scripts/check_reset_x.py --netlist $(CHECK_SYNTH_NETLIST)
check_gate_x_command = $(PYTHON) scripts/check_gate_x.py --netlist $(CHECK_NETLIST)
check_tracker_gates_command = $(PYTHON) scripts/check_tracker_gates.py
check_clock_trunk_command = $(PYTHON) scripts/check_clock_trunk.py --def $(CHECK_DEF) \
	--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

CHECKS := check_outline check_slvt check_clock_gating check_clock_tree check_rx_spread check_tx_window \
	check_idle_power check_scan_shift check_scan_order check_reset_x check_reset_x_netlist report_instances check_gate_x \
	check_tracker_gates check_clock_trunk

.PHONY: checks test-checks $(subst _,-,$(CHECKS))

$(subst _,-,$(CHECKS)):
	@mkdir -p build/checks
	$($(subst -,_,$@)_command)

# Run every check, go on after a failure and fail at the end with the list of misses.
checks:
	@mkdir -p build/checks
	@failed=""; \
	$(foreach check,$(CHECKS),echo "checks: $(subst _,-,$(check))"; $($(check)_command) || failed="$$failed $(subst _,-,$(check))";) \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

# Show that each check fails on its bad input.
test-checks:
	scripts/test_checks.sh $(CHECK_DEF) $(CHECK_NETLIST)
