VERSION 5.8 ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - held_a ( u_drive Y ) ( u_load A ) ;
    - changed_b ( u_spare Y ) ( u_load B )
      + ROUTED Metal1 ( 4000 3000 ) ( 6000 * )
      NEW Metal2 ( 6000 3000 ) ( * 4000 ) ;
    - held_c ( u_other Y ) ( u_spare A ) ;
END NETS
END DESIGN
