# Layer case, placed only
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layer_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER li1 WIDTH 170 SPACING 170
      + LAYER met1 WIDTH 140 SPACING 140
      + LAYER met2 WIDTH 140 SPACING 140
      + LAYER met3 WIDTH 300 SPACING 300
      + LAYER met4 WIDTH 600 SPACING 600
      + LAYER met5 WIDTH 3200 SPACING 3200
    ;
END NONDEFAULTRULES
COMPONENTS 3 ;
    - root sky130_fd_sc_hd__clkbuf_4 + PLACED ( 20000 20000 ) N ;
    - branch sky130_fd_sc_hd__clkbuf_4 + PLACED ( 300000 20000 ) N ;
    - register sky130_fd_sc_hd__dfxtp_1 + PLACED ( 320000 20000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 20600 26000 ) N ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 330000 26000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK ;
    - trunk ( root X ) ( branch A ) + USE CLOCK + NONDEFAULTRULE clock_trunk ;
    - leaf ( branch X ) ( register CLK ) + USE CLOCK ;
    - data ( PIN data ) ( register D ) + USE SIGNAL ;
END NETS
END DESIGN
