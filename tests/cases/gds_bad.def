# A cell with no GDS and a via that no LEF defines, both of which flow/gds.py must reject
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19200 15120 ) ;
COMPONENTS 2 ;
    - inverter sg13g2_inv_1 + PLACED ( 4800 3780 ) N ;
    - spare gds_bad_spare + PLACED ( 9600 3780 ) N ;
END COMPONENTS
NETS 1 ;
    - wire ( inverter Y ) ( spare A ) + USE SIGNAL
      + ROUTED Metal2 ( 5760 5000 ) ( * 11000 ) Via1_XY
      NEW Metal2 ( 5760 11000 ) ( 10080 * ) Via2_spare ;
END NETS
END DESIGN
