# Global routing of hfg

set ::clock_tree_built 1
source [file dirname [info script]]/backend_setup.tcl
set_propagated_clock [all_clocks]
set_backend_routing

# Route, keeping the congestion report as the map to judge.
route_without_overflow $::env(OUT).congestion.rpt -verbose

# repair on the global routes' parasitics, then route the changed nets again
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental

# Keep the hold cells of the clock-tree stage through the repairs, because the router's wires can
# bring their slew near the limit and the repair then swaps such a cell, at a port most often, for
# a plain buffer, which takes its hold delay away (66 port hold delays so on the 1.1 outline).
set hold_cells [get_cells -hierarchical -filter "ref_name =~ HB*xp67_ASAP7_75t_*"]
set_dont_touch $hold_cells
repair_design
repair_timing -setup -setup_margin 5
buffer_ports -inputs
set hold_buffers [get_lib_cells */HB*xp67_ASAP7_75t_$hold_cell_vt]
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin 0 -max_buffer_percent 40 {*}$::env(GRT_HOLD_ARGS)
set_dont_use $hold_buffers
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ HB*xp67_ASAP7_75t_*"]
repair_design
unset_dont_touch [get_cells -hierarchical -filter "ref_name =~ HB*xp67_ASAP7_75t_*"]
detailed_placement
global_route -end_incremental
route_without_overflow $::env(OUT).congestion.rpt -verbose

# Repair the hold misses again on the routes made whole, because that route can shorten a wire
# that the repair above counted on, by 6 ps on the east line inputs of the 1.1 outline.
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing
    set hold_slack [worst_slack min]
    puts [format "global route: round %d, worst hold slack %.1f ps on the routes made whole" $round $hold_slack]
    if {$hold_slack >= 0.0} {
        break
    }
    global_route -start_incremental
    unset_dont_use $hold_buffers
    repair_timing -hold -hold_margin 3 -max_buffer_percent 40 {*}$::env(GRT_HOLD_ARGS)
    set_dont_use $hold_buffers
    detailed_placement
    global_route -end_incremental
    route_without_overflow $::env(OUT).congestion.rpt -verbose
}
check_placement -verbose
source [file dirname [info script]]/check_supply.tcl

# report the timing at both corners on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end -digits 1
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -digits 1 > $::env(OUT).setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUT).odb
write_def $::env(OUT).def
