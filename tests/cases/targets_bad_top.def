# ======================================================================
# targets_bad_top.def
# Top layout that misses every floorplan target
# ======================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cicely_trk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 630000 210000 ) ;

COMPONENTS 12 ;
    - u_lane0 trk_lane + FIXED ( 4000 4000 ) N ;
    - u_lane1 trk_lane + FIXED ( 112000 4000 ) N ;
    - u_lane2 trk_lane + FIXED ( 220000 4000 ) N ;
    - u_lane3 trk_lane + FIXED ( 328000 4000 ) N ;
    - u_lane4 trk_lane + FIXED ( 4000 110000 ) FS ;
    - u_lane5 trk_lane + FIXED ( 220000 110000 ) FS ;
    - u_lane6 trk_lane + FIXED ( 112000 110000 ) FS ;
    - u_lane7 trk_lane + FIXED ( 436000 104000 ) FS ;
    - fast_0 BUFx2_ASAP7_75t_SL + PLACED ( 560000 21600 ) N ;
    - fast_1 BUFx2_ASAP7_75t_SL + PLACED ( 560000 43200 ) N ;
    - fast_2 INVx1_ASAP7_75t_SL + PLACED ( 560000 64800 ) N ;
    - regular_0 BUFx2_ASAP7_75t_R + PLACED ( 560000 86400 ) N ;
END COMPONENTS

SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 100000 ) ( 630000 * ) ;
END SPECIALNETS

END DESIGN
