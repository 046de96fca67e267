VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfe_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
- hold1 HB1xp67_ASAP7_75t_R ;
- hold2 HB1xp67_ASAP7_75t_R ;
- hold4 HB1xp67_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
