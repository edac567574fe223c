VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
COMPONENTS 4 ;
    - u_source INVx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_load NAND2x1_ASAP7_75t_R + PLACED ( 432 0 ) N ;
    - spare_0_0_2 NAND2x1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - spare_0_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 1512 0 ) N ;
END COMPONENTS
NETS 4 ;
    - data ( u_source Y ) ( u_load A ) ( spare_0_0_2 A )
      + ROUTED M2 ( 108 90 ) ( 1152 * ) ;
    - held ( u_load Y )
      + ROUTED M2 ( 540 630 ) ( 864 * ) ;
    - spare_0_0_lo ( spare_0_0_tie L ) ( spare_0_0_2 B )
      + ROUTED M2 ( 1260 90 ) ( 1584 * ) ;
    - changed_out ( spare_0_0_2 Y )
      + ROUTED M3 ( 1188 162 ) ( * 810 ) ;
END NETS
END DESIGN
