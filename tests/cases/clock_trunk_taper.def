VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hfg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 167562 233010 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER M5 WIDTH 48 SPACING 48
      + LAYER M6 WIDTH 64 SPACING 64
    ;
END NONDEFAULTRULES
NETS 2 ;
    - core_clk ( PIN core_clk ) ( clock_root A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M5 TAPER ( 83964 117136 ) ( * 143760 )
      NEW M6 TAPER ( 83664 143760 ) ( 83964 * )
      NEW M7 ( 83664 143760 ) ( * 232816 )
      NEW M6 TAPER ( 83664 232816 ) ( 83772 * ) ;
    - cfg_clk ( PIN cfg_clk ) ( cfg_clock_delay A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M5 TAPER ( 50460 211068 ) ( * 232848 )
      NEW M6 TAPER ( 50460 232848 ) ( 80412 * ) ;
END NETS
END DESIGN
