VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bluebottle_pucch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 13 ;
    - u_rvt_0 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_rvt_1 NAND2xp5_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_rvt_2 SDFHx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_lvt_0 BUFx2_ASAP7_75t_L + PLACED ( 1080 2160 ) FS ;
    - u_lvt_1 AO21x1_ASAP7_75t_L + PLACED ( 2160 2160 ) FS ;
    - u_slvt_0 INVx2_ASAP7_75t_SL + PLACED ( 1080 3240 ) N ;
    - u_slvt_1 XOR2xp5_ASAP7_75t_SL + PLACED ( 2160 3240 ) N ;
    - u_slvt_2 SDFHx2_ASAP7_75t_SL + PLACED ( 3240 3240 ) N ;
    - u_slvt_3 OAI21xp5_ASAP7_75t_SL + PLACED ( 4320 3240 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 5400 1080 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 5400 2160 ) N ;
    - u_macro fakeram7_128x64 + FIXED ( 20000 20000 ) N ;
END COMPONENTS
END DESIGN
