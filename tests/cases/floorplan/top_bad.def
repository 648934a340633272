# Minimal top placement with five faults
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tattler_cu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 133200 ) ;
ROW ROW_0 asap7sc7p5t 31104 59400 N DO 1441 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 31104 59670 FS DO 1441 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 31104 59940 N DO 1441 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 31104 60210 FS DO 1441 BY 1 STEP 54 0 ;
REGIONS 1 ;
    - refclk_logic ( 0 60000 ) ( 21600 70800 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 19 ;
    - u_simd0 cu_simd + FIXED ( 0 73000 ) N ;
    - u_simd1 cu_simd + FIXED ( 0 0 ) N ;
    - u_simd2 cu_simd + FIXED ( 110000 70800 ) N ;
    - u_simd3 cu_simd + FIXED ( 110000 0 ) FN ;
    - u_load.u_stage_lo.u_macro fakeram7_64x256 + FIXED ( 32184 10800 ) FN ;
    - u_load.u_stage_hi.u_macro fakeram7_64x256 + FIXED ( 74574 10800 ) N ;
    - u_opqueue.u_opbuf0.u_macro fakeram7_128x64 + FIXED ( 32184 98400 ) FN ;
    - u_opqueue.u_opbuf1.u_macro fakeram7_128x64 + FIXED ( 91098 98400 ) N ;
    - u_store.valid_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 40014 59400 ) N ;
    - u_store.valid_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 40014 59670 ) FS ;
    - u_store.valid_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 40014 59940 ) N ;
    - u_store.valid_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 40014 60210 ) FS ;
    - u_idle_status.u_idle_sync.meta$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 42714 59400 ) N ;
    - u_idle_status.u_idle_sync.q$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 42714 59670 ) FS ;
    - u_idle_status.idle_q$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 42714 59940 ) N ;
    - u_idle_status.count_q$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 42714 60210 ) FS ;
    - clkbuf_0_sclk BUFx4_ASAP7_75t_R + PLACED ( 50004 59400 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 50490 59670 ) FS ;
    - _301_ INVx1_ASAP7_75t_R + PLACED ( 50490 59940 ) N ;
END COMPONENTS
PINS 55 ;
    - sclk + NET sclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 133158 ) N ;
    - srst_n + NET srst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + PLACED ( 60384 133165 ) N ;
    - disp_valid + NET disp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60768 133158 ) N ;
    - cmp_done[0] + NET cmp_done[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + PLACED ( 61152 133165 ) N ;
    - ld_valid + NET ld_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 60000 12 ) N ;
    - ld_credit + NET ld_credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60384 42 ) N ;
    - st_valid + NET st_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + PLACED ( 60768 35 ) N ;
    - refclk + NET refclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 61200 ) N ;
    - refrst_n + NET refrst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 61392 ) N ;
    - pm_idle + NET pm_idle + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 61584 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 61776 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 61968 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 62160 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 62352 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 62544 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 62736 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 62928 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 63120 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 63312 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 63504 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 63696 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 63888 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 64080 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 64272 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 64464 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 64656 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 64848 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 65040 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 65232 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 65424 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 65616 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 65808 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 66000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 66192 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 66384 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 66576 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 66768 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 66960 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 67152 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 67344 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 67536 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 67728 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 67920 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 68112 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 68304 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 68496 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 68688 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 68880 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 69072 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 69264 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 69456 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 69648 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 35 69840 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 0 ) ( 800 133200 )
        + FIXED ( 20000 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 0 ) ( 800 133200 )
        + FIXED ( 25400 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 133200 )
      NEW M8 1600 + SHAPE STRIPE ( 0 30000 ) ( 140000 30000 )
      NEW M7 544 + SHAPE STRIPE ( 35000 0 ) ( 35000 133200 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 25400 0 ) ( 25400 133200 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 31104 59400 ) ( 108918 59400 ) ;
END SPECIALNETS
NETS 51 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_simd0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_simd0 scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_simd0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_simd0 scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_simd0 scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_simd0 scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_simd0 scan_in[3] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_simd0 scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_simd1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_simd1 scan_out[0] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_simd1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_simd1 scan_out[1] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_simd1 scan_in[2] ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_simd1 scan_out[2] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_simd1 scan_in[3] ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_simd1 scan_out[3] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_simd2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_simd2 scan_out[0] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_simd2 scan_in[1] ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_simd2 scan_out[1] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_simd2 scan_in[2] ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( u_simd2 scan_out[2] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_simd2 scan_in[3] ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( u_simd2 scan_out[3] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_simd3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( u_simd3 scan_out[0] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_simd3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( u_simd3 scan_out[1] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_simd3 scan_in[2] ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( u_simd3 scan_out[2] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_simd3 scan_in[3] ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( u_simd3 scan_out[3] ) + USE SIGNAL ;
    - _302_ ( _301_ Y ) ( u_idle_status.u_idle_sync.q$_SDFF_PP0_ D ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_store.valid_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( u_store.valid_q\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( u_store.valid_q\[2\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( u_store.valid_q\[3\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) ( u_idle_status.idle_q$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_out[19] ( u_idle_status.count_q$_SDFF_PP0_ QN ) ( PIN scan_out[19] ) + USE SIGNAL ;
    - _406_ ( u_idle_status.idle_q$_SDFF_PP0_ QN ) ( u_idle_status.u_idle_sync.q$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_out[20] ( u_idle_status.u_idle_sync.meta$_SDFF_PP0_ QN ) ( PIN scan_out[20] ) ( _301_ A ) + USE SIGNAL ;
    - _408_ ( u_idle_status.u_idle_sync.q$_SDFF_PP0_ QN ) ( u_idle_status.u_idle_sync.meta$_SDFF_PP0_ SI ) ( u_idle_status.idle_q$_SDFF_PP0_ D ) + USE SIGNAL ;
    - scan_out[16] ( u_store.valid_q\[0\]$_DFF_P_ QN ) ( PIN scan_out[16] ) ( u_idle_status.u_idle_sync.meta$_SDFF_PP0_ D ) + USE SIGNAL ;
    - scan_out[17] ( u_store.valid_q\[1\]$_DFF_P_ QN ) ( PIN scan_out[17] ) + USE SIGNAL ;
    - scan_out[18] ( u_store.valid_q\[2\]$_DFF_P_ QN ) ( PIN scan_out[18] ) + USE SIGNAL ;
    - _412_ ( u_store.valid_q\[3\]$_DFF_P_ QN ) ( u_idle_status.count_q$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - sclk ( PIN sclk ) ( clkbuf_0_sclk A ) + USE CLOCK ;
    - clknet_0_sclk ( clkbuf_0_sclk Y ) ( u_store.valid_q\[0\]$_DFF_P_ CLK ) ( u_store.valid_q\[1\]$_DFF_P_ CLK ) ( u_store.valid_q\[2\]$_DFF_P_ CLK ) ( u_store.valid_q\[3\]$_DFF_P_ CLK ) ( u_simd0 sclk ) ( u_simd1 sclk ) ( u_simd2 sclk ) ( u_simd3 sclk ) + USE CLOCK ;
    - refclk ( PIN refclk ) ( u_idle_status.u_idle_sync.meta$_SDFF_PP0_ CLK ) ( u_idle_status.u_idle_sync.q$_SDFF_PP0_ CLK ) ( u_idle_status.idle_q$_SDFF_PP0_ CLK ) ( u_idle_status.count_q$_SDFF_PP0_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( u_store.valid_q\[0\]$_DFF_P_ SE ) ( u_store.valid_q\[1\]$_DFF_P_ SE ) ( u_store.valid_q\[2\]$_DFF_P_ SE ) ( u_store.valid_q\[3\]$_DFF_P_ SE ) ( u_idle_status.u_idle_sync.meta$_SDFF_PP0_ SE ) ( u_idle_status.u_idle_sync.q$_SDFF_PP0_ SE ) ( u_idle_status.idle_q$_SDFF_PP0_ SE ) ( u_idle_status.count_q$_SDFF_PP0_ SE ) ( u_simd0 scan_en ) ( u_simd1 scan_en ) ( u_simd2 scan_en ) ( u_simd3 scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
