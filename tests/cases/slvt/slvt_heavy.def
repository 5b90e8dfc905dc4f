VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
- cell0 INVx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
- cell1 INVx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
- cell2 INVx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
- cell3 INVx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
END COMPONENTS
END DESIGN
