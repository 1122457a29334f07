VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bluebottle_pucch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 416880 ) ( 124902 416880 ) ( 124902 208440 ) ( 208170 208440 ) ( 208170 0 ) ;
COMPONENTS 10 ;
    - u_channel_estimator.u_estimate_ram.u_macro fakeram7_128x64 + FIXED ( 3240 169056 ) FN ;
    - u_control_registers.u_descriptor_ram.u_macro fakeram_256x64 + FIXED ( 104922 371520 ) N ;
    - u_deprecoder.u_deprecoder_ram0.u_macro fakeram7_128x64 + FIXED ( 102168 169056 ) FN ;
    - u_deprecoder.u_deprecoder_ram1.u_macro fakeram7_128x64 + FIXED ( 130896 169056 ) N ;
    - u_grid_memory.g_bank\[0\].u_grid_bank.u_macro fakeram7_256x256 + FIXED ( 3240 283248 ) FN ;
    - u_grid_memory.g_bank\[1\].u_grid_bank.u_macro fakeram7_256x256 + FIXED ( 56484 283248 ) N ;
    - u_grid_memory.g_bank\[2\].u_grid_bank.u_macro fakeram7_256x256 + FIXED ( 3240 194976 ) FN ;
    - u_grid_memory.g_bank\[3\].u_grid_bank.u_macro fakeram7_256x256 + FIXED ( 56484 194976 ) N ;
    - u_llr_output.u_soft_buffer_ram.u_macro fakeram7_2048x39 + FIXED ( 184626 3264 ) N ;
    - u_ingest.misplaced_buffer BUFx2_ASAP7_75t_R + PLACED ( 160000 300000 ) N ;
END COMPONENTS
PINS 5 ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 208135 94096 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 190668 ) N ;
    - llr_tvalid + NET llr_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 175116 42 ) N ;
    - re_tvalid + NET re_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 209196 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 177324 ) N ;
END PINS
END DESIGN
