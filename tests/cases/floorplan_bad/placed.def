VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ouse_hrc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 2000000 ) ;
ROW ROW_0 CoreSite 19200 18900 FS DO 6000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 19200 1972260 N DO 6000 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_linebuf.g_line\[0\].u_bank_even.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 19200 1784820 ) FS ;
    - u_linebuf.g_line\[1\].u_bank_even.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 864000 1784820 ) N ;
    - u_linebuf.g_line\[2\].u_bank_even.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1708800 1784820 ) N ;
    - u_window.row0\[0\]$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( 400000 1782000 ) N ;
END COMPONENTS
PINS 2 ;
    - in_tdata[0] + NET in_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -100 ) ( 100 100 )
        + PLACED ( 900000 2000000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 500000 1000000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 15200 1776820 ) ( 807680 1995840 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 500000 18900 ) ( 500000 1995840 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
