# ============================================================================
# eco_banned_components.def : placement with two banned cell instances
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_banned_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
COMPONENTS 4 ;
    - gate OAI322xp33_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - buffer BUFx2_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - allowed_buffer BUFx2_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - tap TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
