# Outline at 52.1% utilization and 1.37 times taller than wide, under the band of 52.5% to 53.5%:
# a bad input for the outline check (one SRAM and one buffer on a 46.116 x 64.8 um core)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_low_utilization ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50436 69120 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 854 BY 240 STEP 54 270 ;
COMPONENTS 2 ;
    - wb_ram fakeram7_64x256 + FIXED ( 4000 4000 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 40000 60000 ) N ;
END COMPONENTS
END DESIGN
