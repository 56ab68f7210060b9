VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ora_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 70000 ) ;
COMPONENTS 1 ;
    - buffer sg13g2_buf_1 + PLACED ( 35040 37800 ) N ;
END COMPONENTS
END DESIGN
