VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN compounder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
NETS 5 ;
    - north ( a0 X ) ( a1 A ) + USE SIGNAL
      + ROUTED met2 ( 10000 10000 ) ( * 210000 ) ;
    - south ( a1 X ) ( a2 A ) + USE SIGNAL
      + ROUTED met2 ( 20000 10000 ) ( * 310000 )
      NEW met2 ( 20000 310000 ) M2M3_PR
      NEW met3 ( 20000 310000 ) ( 60000 * ) ;
    - east ( a2 X ) ( a3 A ) + USE SIGNAL
      + ROUTED met3 ( 10000 50000 ) ( 260000 * ) ;
    - west ( a3 X ) ( a0 A ) + USE SIGNAL
      + ROUTED met3 ( 10000 90000 ) ( 160000 * ) ;
    - short ( a0 X ) ( a2 A ) + USE SIGNAL
      + ROUTED met2 ( 30000 10000 ) ( * 60000 ) ;
END NETS
END DESIGN
