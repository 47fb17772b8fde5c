VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tpf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1072 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 48600 N DO 1072 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_index_bank0 fakeram7_256x34 + FIXED ( 1080 4032 ) FN + HALO 2000 2000 2000 2000 ;
    - u_index_bank1 fakeram7_256x34 + FIXED ( 26010 4032 ) N + HALO 2000 2000 2000 2000 ;
    - chain_q_0 SDFHx1_ASAP7_75t_R + PLACED ( 45000 4050 ) N ;
    - chain_q_1 SDFHx1_ASAP7_75t_R + PLACED ( 45000 6750 ) N ;
    - chain_q_2 SDFHx1_ASAP7_75t_R + PLACED ( 45000 9450 ) N ;
    - chain_q_3 SDFHx1_ASAP7_75t_R + PLACED ( 45000 12150 ) N ;
    - chain_q_4 SDFHx1_ASAP7_75t_R + PLACED ( 45000 14850 ) N ;
    - chain_q_5 SDFHx1_ASAP7_75t_R + PLACED ( 45000 17550 ) N ;
    - chain_q_6 SDFHx1_ASAP7_75t_R + PLACED ( 45000 20250 ) N ;
    - chain_q_7 SDFHx1_ASAP7_75t_R + PLACED ( 45000 22950 ) N ;
    - chain_q_8 SDFHx1_ASAP7_75t_R + PLACED ( 45000 25650 ) N ;
    - chain_q_9 SDFHx1_ASAP7_75t_R + PLACED ( 45000 28350 ) N ;
    - chain_q_10 SDFHx1_ASAP7_75t_R + PLACED ( 45000 31050 ) N ;
    - chain_q_11 SDFHx1_ASAP7_75t_R + PLACED ( 45000 33750 ) N ;
END COMPONENTS
PINS 26 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 2028 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 2508 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 4044 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 5388 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 6732 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 8076 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 9420 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 10764 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 12108 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 13452 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 14796 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 16140 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 17484 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 18828 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 20172 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 21516 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 22860 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 24204 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 25548 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 26892 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 28236 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 29580 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 30924 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 32268 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 33612 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 52812 49958 ) N ;
END PINS
NETS 26 ;
    - clk_core ( PIN clk_core ) ( chain_q_0 CLK ) ( chain_q_1 CLK ) ( chain_q_2 CLK ) ( chain_q_3 CLK ) ( chain_q_4 CLK ) ( chain_q_5 CLK ) ( chain_q_6 CLK ) ( chain_q_7 CLK ) ( chain_q_8 CLK ) ( chain_q_9 CLK ) ( chain_q_10 CLK ) ( chain_q_11 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_q_0 SE ) ( chain_q_1 SE ) ( chain_q_2 SE ) ( chain_q_3 SE ) ( chain_q_4 SE ) ( chain_q_5 SE ) ( chain_q_6 SE ) ( chain_q_7 SE ) ( chain_q_8 SE ) ( chain_q_9 SE ) ( chain_q_10 SE ) ( chain_q_11 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_q_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_q_0 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_q_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain_q_1 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain_q_2 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain_q_2 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain_q_3 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain_q_3 QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain_q_4 SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( chain_q_4 QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain_q_5 SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( chain_q_5 QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain_q_6 SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( chain_q_6 QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain_q_7 SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( chain_q_7 QN ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain_q_8 SI ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( chain_q_8 QN ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( chain_q_9 SI ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( chain_q_9 QN ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( chain_q_10 SI ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( chain_q_10 QN ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( chain_q_11 SI ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( chain_q_11 QN ) + USE SIGNAL ;
END NETS
END DESIGN
