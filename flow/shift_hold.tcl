# Hold repair of hfg in scan shift mode

set ::clock_tree_built 1
source [file dirname [info script]]/backend_setup.tcl
set_propagated_clock [all_clocks]
set_backend_routing
estimate_parasitics -placement

# Read the constraints again on the estimated wires. The port budgets count from the register
# pin nearest core_clk's mean arrival, and a pin chosen without wires arrived 13 ps early at FF,
# so every input port in shift mode was repaired 13 ps too far (343 more hold buffers at the east
# inputs of run 36).
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1

# In shift mode every tree hangs on core_clk, and the RX capture and CSR registers, whose trees
# start behind the test clock muxes, are clocked after core_clk's mean arrival. Their input ports
# and the crossings into them then miss hold at the fast corner, which the functional mode does
# not see, so repair them with only that corner loaded.
set hold_buffers [get_lib_cells */HB*xp67_ASAP7_75t_$hold_cell_vt]
unset_dont_use $hold_buffers
# Routing later takes up to about 21 ps from some of these paths (258 shift-mode misses at sign-off in
# run 03). The ECO stage mends those on the routed wires, because a 25 ps margin here took 15,660
# more hold buffers and 4 points of utilization in run 05.
repair_timing -hold -hold_margin 5 -max_buffer_percent 40 {*}$::env(SHIFT_HOLD_ARGS)
set_dont_use $hold_buffers
repair_design
detailed_placement
check_placement -verbose
source [file dirname [info script]]/check_supply.tcl

# report hold in shift mode
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
