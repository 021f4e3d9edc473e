# Flow settings for hfg

# design
set design_top hfg
set sram_masters {fakeram_256x128 fakeram7_64x256 fakeram7_64x28}
set dont_use_cells {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
# Cells that the RTL places by hand, all RVT: clock gates, clock muxes, the TX launch cell, its clock
# buffer and the TX pin buffers. Repair keeps them while they are RVT.
set hand_placed_cells {*.u_cell *.u_buffer *.u_mux *.u_select_inverter *.u_clock_buffer *.u_launch}

# Hold repair takes RVT delay cells: about 20% more delay than LVT ones at the fast corner, for an
# eighth of the leakage.
set hold_cell_vt R

# floorplan
set core_utilization 0.53
set core_aspect 1.4
# Outline derived for release 1.1 from the cells of release 1.0's final layout (run 13), as the
# specification's section Main sizes derives it: 53% utilization, 1.4 times taller than wide
set core_width 163.242
set core_height 228.69
set core_margin 2.16
set macro_halo 2.0
set pin_channel_min 14.04
# partial placement blockage in front of the line buffers' pin faces: width in um, density in percent
set pin_face_width 6.0
set pin_face_density 50
set tap_distance 25
# Keep every lane pin on one layer, so that the bits of a lane see alike pins.
set pin_layer_lanes M4
set pin_layers_east {M4 M6}
set pin_layers_north M5

# routing layers
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4

# placement
set place_density 0.62

# spare cells for metal-only ECOs, derived in the specification (section Spare cells): each cluster
# holds the cells of one small logic fix, as kind, master and count, and its inputs share one tie cell
set spare_clusters 28
set spare_reach 55.0
set spare_tie TIELOx1_ASAP7_75t_R
set spare_rows 3
set spare_clearance 5.0
set spare_cells {
    flop  SDFHx1_ASAP7_75t_R   2
    icg   ICGx3_ASAP7_75t_L    1
    inv   INVx1_ASAP7_75t_L    2
    buf   BUFx2_ASAP7_75t_L    1
    nand2 NAND2xp5_ASAP7_75t_L 2
    nor2  NOR2xp33_ASAP7_75t_L 2
    and2  AND2x2_ASAP7_75t_L   1
    or2   OR2x2_ASAP7_75t_L    1
    aoi21 AOI21xp5_ASAP7_75t_L 1
    oai21 OAI21xp5_ASAP7_75t_L 1
    aoi22 AOI22xp5_ASAP7_75t_L 1
    xor2  XOR2xp5_ASAP7_75t_L  1
    xnor2 XNOR2xp5_ASAP7_75t_L 1
    ao22  AO22x1_ASAP7_75t_L   1
}

# scan
set scan_chain_count 16
set synchronous_clocks {core_clk cfg_clk tx_fclk}
