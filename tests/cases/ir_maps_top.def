VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 414720 276480 ) ;
COMPONENTS 8 ;
    - u_tile0 rfe_tile + FIXED ( 11232 111240 ) N ;
    - u_tile1 rfe_tile + FIXED ( 11232 10260 ) N ;
    - u_tile2 rfe_tile + FIXED ( 111888 111240 ) N ;
    - u_tile3 rfe_tile + FIXED ( 111888 10260 ) N ;
    - u_tile4 rfe_tile + FIXED ( 212976 111240 ) N ;
    - u_tile5 rfe_tile + FIXED ( 212976 10260 ) N ;
    - u_tile6 rfe_tile + FIXED ( 313632 111240 ) N ;
    - u_tile7 rfe_tile + FIXED ( 313632 10260 ) N ;
END COMPONENTS
END DESIGN
