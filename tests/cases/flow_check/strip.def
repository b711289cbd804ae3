VERSION 5.8 ;
DESIGN icic_carrier ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 115344 183600 ) ;
NETS 1 ;
- example ( u_a Y ) ( u_b A )
  + ROUTED M5 ( 40000 1000 ) ( * 5000 )
    NEW M6 ( 12000 5000 ) ( 50000 * ) ;
END NETS
END DESIGN
