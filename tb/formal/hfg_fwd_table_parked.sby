# Parked answer hold proof

[tasks]
proof
reach
scan_open

[options]
proof: mode prove
proof: depth 4
reach: mode cover
reach: depth 12
scan_open: mode prove
scan_open: depth 12
scan_open: expect fail

[engines]
smtbmc yices

[script]
plugin -i clock_gates.py
~scan_open: read_slang -D FORMAL hfg_pkg.sv hfg_formal_cells.sv hfg_fwd_table.sv hfg_fwd_table_parked.sv --top hfg_fwd_table
scan_open: read_slang -D FORMAL -D SCAN_OPEN hfg_pkg.sv hfg_formal_cells.sv hfg_fwd_table.sv hfg_fwd_table_parked.sv --top hfg_fwd_table
hierarchy -top hfg_fwd_table
proc
flatten
gates_to_enables hfg_clock_gate
cutpoint -blackbox
opt_clean

[files]
tb/formal/clock_gates.py
rtl/hfg_pkg.sv
rtl/hfg_fwd_table.sv
tb/formal/hfg_formal_cells.sv
tb/formal/hfg_fwd_table_parked.sv
