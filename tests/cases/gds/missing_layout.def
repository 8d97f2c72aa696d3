# ==============================================================================
# missing_layout.def   Cells merged without their layout library
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN missing_layout ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
COMPONENTS 3 ;
    - low_vt_buffer BUFx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - regular_vt_buffer BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - sketch_row fakeram_256x128 + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
