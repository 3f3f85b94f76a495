VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - tail ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M3 ( 179325 8685 ) ( * 9276 ) VIA34 ( 180369 * ) VIA34 ( * 9135 ) ( * 8595 )
     VIA23 ( 180690 * ) ( 180693 * 0 )
      NEW M3 ( 180369 9135 ) VIA23 ;
    - head ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED M2 ( 37053 62055 ) VIA23 ( * 61605 ) VIA23 ( * * 0 ) ( 37050 * ) ( 36189 * ) ;
END NETS
END DESIGN
