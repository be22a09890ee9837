# Layer case, a data wire on met5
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
    - VDD + USE POWER
      + ROUTED met5 1600 + SHAPE STRIPE ( 10000 100000 ) ( 390000 100000 ) ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK
      + ROUTED met1 ( 20600 21000 ) ( * 26000 )
      NEW met1 ( 20600 26000 ) M1M2_PR
      NEW li1 ( 20600 21000 ) L1M1_PR ;
    - trunk ( root X ) ( branch A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED li1 ( 21150 20820 ) L1M1_PR
      NEW met1 ( 21150 20820 ) M1M2_PR
      NEW met2 ( 21150 20820 ) M2M3_PR
      NEW met3 ( 21150 20820 ) M3M4_PR
      NEW met4 ( 21150 20820 ) ( * 60000 ) M4M5_PR
      NEW met5 ( 21150 60000 ) ( 300600 * )
      NEW met4 ( 300600 60000 ) M4M5_PR
      NEW met4 ( 300600 60000 ) ( * 21000 ) M3M4_PR
      NEW met2 ( 300600 21000 ) M2M3_PR
      NEW met1 ( 300600 21000 ) M1M2_PR
      NEW li1 ( 300600 21000 ) L1M1_PR ;
    - leaf ( branch X ) ( register CLK ) + USE CLOCK
      + ROUTED met1 ( 301600 21000 ) ( 320600 * ) ;
    - data ( PIN data ) ( register D ) + USE SIGNAL
      + ROUTED met2 ( 330000 26000 ) ( * 40000 ) M2M3_PR
      NEW met3 ( 330000 40000 ) M3M4_PR
      NEW met4 ( 330000 40000 ) M4M5_PR
      NEW met5 ( 330000 40000 ) ( 360000 * )
      NEW met4 ( 330000 40000 ) ( * 21000 ) M3M4_PR
      NEW met2 ( 330000 21000 ) M2M3_PR
      NEW met1 ( 330000 21000 ) M1M2_PR ;
END NETS
END DESIGN
