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
# The proof that a parked answer's hold term is never sampled in functional mode (mutant 6 of the
# sign-off draw all), its cover, and the task with scan_en free, which must fail.
check_parked_proof_command = ( mkdir -p build/checks/formal && for task in proof reach scan_open; do \
	sby -f -d build/checks/formal/$$task tb/formal/hfg_fwd_table_parked.sby $$task > build/checks/formal/$$task.log 2>&1 \
	|| { echo "parked proof: task $$task did not end as it must, see build/checks/formal/$$task.log"; exit 1; }; \
	echo "parked proof: task $$task ended as it must"; done )
check_spares_command = $(PYTHON) scripts/check_spares.py --def $(CHECK_DEF) --chains $(CHECK_CHAINS) --settings flow/settings.tcl
check_clock_trunk_command = $(PYTHON) scripts/check_clock_trunk.py --def $(CHECK_DEF) \
	--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

CHECKS := check_outline check_slvt check_clock_gating check_clock_tree check_rx_spread check_tx_window \
	check_idle_power check_scan_shift check_scan_order check_reset_x check_reset_x_netlist report_instances check_gate_x \
	check_tracker_gates check_clock_trunk check_spares check_parked_proof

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

# Bad inputs of the hand-off constraint readback: a port that matches nothing, the fast corner's
# functional file with the slow corner's reference pins, and the fast file with every core_clk budget
# counted from the race tracker's root gate, about 110 ps ahead of the mean. The two edited files must
# miss their reference in some port budget group by more than the readback limit. On run 37's layout,
# whose worst paths count from no port budget, the east port setup missed by 2.8 and 107.6 ps. The
# cases read the hand-off views as they stand (make -o), so that a case never starts the layout flow.
READBACK_CASES := $(dir $(BUILD))checks/tests/readback
readback_case = $(MAKE) --no-print-directory -s $(foreach view,$(VIEWS)/hfg.v $(VIEWS)/hfg.spef $(VIEW_SDCS),-o $(view)) \
	READBACK=$(READBACK_CASES)/$(1) READBACK_SDC=$(2) $(READBACK_CASES)/$(1)/$(3).result

# Read back an edited fast functional file, $(READBACK_CASES)/NAME.sdc, and fail unless one of its rows
# misses the reference.
define readback_edited
@$(call readback_case,$(1),$(READBACK_CASES)/$(1).sdc,func_fast) > $(READBACK_CASES)/$(1).log 2>&1 \
	|| { echo "test_checks: readback_$(1) did not read back, see $(READBACK_CASES)/$(1).log"; exit 1; }
@if python3 flow/sdc_readback.py report --signoff $(SIGNOFF_REPORT) --layout $(BUILD)/11_final.def \
		--constraints $(FUNC_SDC) $(SHIFT_SDC) --limit $(READBACK_LIMIT_PS) --out $(READBACK_CASES)/$(1).rpt \
		--reference $(READBACK_REFERENCE)/func_fast.result --handoff $(READBACK_CASES)/$(1)/func_fast.result \
		>> $(READBACK_CASES)/$(1).log 2>&1; then \
	echo "test_checks: readback_$(1) passed, expected a failure"; exit 1; fi
@grep -E '^func +fast +[a-z_]+ +(setup|hold) .* differs by more than' $(READBACK_CASES)/$(1).rpt | sed 's/^/    /'
@grep -q "the hand-off constraints read" $(READBACK_CASES)/$(1).rpt \
	|| { echo "test_checks: readback_$(1) failed for another reason, see $(READBACK_CASES)/$(1).log"; exit 1; }
@echo "test_checks: readback_$(1) failed as expected"
endef

.PHONY: test-readback
test-checks: test-readback
test-readback: $(VIEWS)/hfg.v $(VIEWS)/hfg.spef $(VIEWS)/hfg_func_slow.sdc $(VIEWS)/hfg_func_fast.sdc \
		$(READBACK_REFERENCE)/func_fast.result
	@rm -rf $(READBACK_CASES) && mkdir -p $(READBACK_CASES)
	@echo "test_checks: readback_unmatched_port"
	@if $(call readback_case,unmatched_port,tests/cases/readback_unmatched_port.sdc,func_slow) > $(READBACK_CASES)/unmatched_port.log 2>&1; then \
		echo "test_checks: readback_unmatched_port passed, expected a failure"; exit 1; fi
	@grep -q "snpreq_rdy.*not found" $(READBACK_CASES)/unmatched_port.log \
		|| { echo "test_checks: readback_unmatched_port failed for another reason, see $(READBACK_CASES)/unmatched_port.log"; exit 1; }
	@echo "test_checks: readback_unmatched_port failed as expected"
	@echo "test_checks: readback_root_pin"
	@sed -f tests/cases/readback_root_pin.sed $(VIEWS)/hfg_func_fast.sdc > $(READBACK_CASES)/root_pin.sdc
	$(call readback_edited,root_pin)
	@echo "test_checks: readback_other_corner_pin"
	@awk -f tests/cases/readback_other_corner_pin.awk $(VIEWS)/hfg_func_slow.sdc $(VIEWS)/hfg_func_fast.sdc \
		> $(READBACK_CASES)/other_corner_pin.sdc
	$(call readback_edited,other_corner_pin)
