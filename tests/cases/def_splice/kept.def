VERSION 5.8 ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - held_a ( u_drive Y ) ( u_load A )
      + ROUTED Metal2 ( 1000 2000 ) ( 5000 * ) ;
    - changed_b ( u_spare Y ) ( u_load B ) ;
    - held_c ( u_other Y ) ( u_spare A )
      + ROUTED Metal5 ( 3000 1000 ) ( * 9000 ) ;
END NETS
END DESIGN
