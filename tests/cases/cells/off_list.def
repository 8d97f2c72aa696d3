# ==============================================================================
# off_list.def   Placed cells off the approved list
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN off_list ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 7 ;
    - good_inverter INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - weak_buffer HB1xp67_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - wide_or_and OAI333xp33_ASAP7_75t_L
      + PLACED ( 3240 1080 ) N ;
    - plain_latch DLLx1_ASAP7_75t_L + PLACED ( 1080 2160 ) FS ;
    - fast_scan_flop SDFHx1_ASAP7_75t_SL + PLACED ( 3240 2160 ) FS ;
    - fill_cell FILLER_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - tap_cell TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
