VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco1_conflicts_test ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 6 ;
    - on_cell ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M1 ( 1000 1135 ) ( 3000 * )
      NEW M2 ( 3000 1135 ) ( 6000 * ) ;
    - beside_cell ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED M1 ( 1000 5135 ) ( 1500 * ) ;
    - via_on_cell ( e Y ) ( f A ) + USE SIGNAL
      + ROUTED M2 ( 8000 1100 ) ( 7020 * ) VIA12
      NEW M3 ( 8000 1100 ) ( * 3000 ) ;
    - upper_only ( g Y ) ( h A ) + USE SIGNAL
      + ROUTED M2 ( 2000 1135 ) ( 2400 * ) VIA23
      NEW M3 ( 2400 1135 ) ( * 4000 ) ;
    - patch_on_cell ( i Y ) ( j A ) + USE SIGNAL
      + ROUTED M1 ( 2100 2900 ) RECT ( -9 -9 9 150 ) ;
    - m2_over_pin ( k Y ) ( l A ) + USE SIGNAL
      + ROUTED M2 ( 6200 1135 ) ( 6800 * ) VIA23
      NEW M3 ( 6800 1135 ) ( * 4000 ) ;
END NETS
END DESIGN
