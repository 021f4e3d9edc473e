# Tool options of the back-end stages

# The tree builder spends skew on data paths unless bounded, so bound the skew at 60 ps and the
# register clock slew at 55 ps (SS). Clock trees are not delayed to spare hold buffers: cfg_clk
# is balanced against core_clk by the CTS script itself.
CTS_ARGS := -max_skew 60 -max_slew 55 -no_tree_balance

# options of the detailed router beyond OpenROAD's own
DETAILED_ROUTE_ARGS :=

# Hold repair at global routing mends only the ends that miss. By default the repair also pads ends
# that meet hold narrowly, which took 2,030 buffers there and left the routed ECO almost nothing.
GRT_HOLD_ARGS := -hold_missed_only

# Hold repair at the clock tree stage, in the functional mode at both corners and in shift mode at
# the fast corner: options beyond the margin
CTS_HOLD_ARGS :=
SHIFT_HOLD_ARGS :=
