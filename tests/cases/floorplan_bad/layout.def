VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 377784 253260 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 6916 BY 1 STEP 54 0 ;
ROW ROW_560_12 asap7sc7p5t 345330 153360 N DO 164 BY 1 STEP 54 0 ;
ROW ROW_921_14 asap7sc7p5t 345330 250830 FS DO 164 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - u_bank_s0_b0.u_sram.u_macro fakeram7_2048x39 + FIXED ( 2160 84464 ) S ;
    - u_bank_s0_b1.u_sram.u_macro fakeram7_2048x39 + FIXED ( 33534 84464 ) FS ;
    - u_bank_s0_b2.u_sram.u_macro fakeram7_2048x39 + FIXED ( 53892 84464 ) S ;
    - u_bank_s1_b0.u_sram.u_macro fakeram7_2048x39 + FIXED ( 85266 84464 ) FS ;
    - u_bank_s1_b1.u_sram.u_macro fakeram7_2048x39 + FIXED ( 105624 84464 ) N ;
    - u_bank_s1_b2.u_sram.u_macro fakeram7_2048x39 + FIXED ( 136998 84464 ) FS ;
    - u_bank_s2_b0.u_sram.u_macro fakeram7_2048x39 + FIXED ( 303534 84464 ) FS ;
    - u_bank_s2_b1.u_sram.u_macro fakeram7_2048x39 + FIXED ( 323892 84464 ) S ;
    - u_bank_s2_b2.u_sram.u_macro fakeram7_2048x39 + FIXED ( 355266 84464 ) FS ;
    - u_bank_s3_b0.u_sram.u_macro fakeram7_2048x39 + FIXED ( 220428 84464 ) S ;
    - u_bank_s3_b1.u_sram.u_macro fakeram7_2048x39 + FIXED ( 251802 84464 ) FS ;
    - u_bank_s3_b2.u_sram.u_macro fakeram7_2048x39 + FIXED ( 272160 84464 ) S ;
    - u_tbank_p0.u_sram.u_macro fakeram_256x64 + FIXED ( 166158 209064 ) S ;
    - u_tbank_p1.u_sram.u_macro fakeram_256x64 + FIXED ( 194940 209064 ) FS ;
    - u_ingest.beat_q SDFHx1_ASAP7_75t_L + PLACED ( 10000 20000 ) N ;
    - u_bank_s0_b0.rd_q SDFHx1_ASAP7_75t_L + PLACED ( 23000 100000 ) N ;
    - u_detector.last_q DFFHQNx1_ASAP7_75t_L + PLACED ( 300000 20000 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 43310 ) E ;
    - ing_valid + NET ing_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 30000 ) E ;
    - det_valid + NET det_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 377784 30000 ) W ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 190000 253260 ) S ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 150000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 190000 0 ) N ;
END PINS
BLOCKAGES 5 ;
    - PLACEMENT + SOFT RECT ( 23570 114464 ) ( 32454 251100 ) ;
    - PLACEMENT + SOFT RECT ( 75302 114464 ) ( 84186 251100 ) ;
    - PLACEMENT + SOFT RECT ( 127034 114464 ) ( 135918 251100 ) ;
    - PLACEMENT + SOFT RECT ( 293570 114464 ) ( 302454 251100 ) ;
    - PLACEMENT + SOFT RECT ( 345302 114464 ) ( 354186 251100 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE STRIPE ( 2160 2160 ) ( 375624 2160 )
      NEW M2 18 + SHAPE STRIPE ( 2160 2160 ) ( 375624 2160 )
      NEW M5 120 + SHAPE STRIPE ( 8200 2160 ) ( 8200 251100 )
      NEW M6 288 + SHAPE STRIPE ( 2160 13200 ) ( 375624 13200 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 28200 ) ( 375624 28200 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 53200 ) ( 375624 53200 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 78200 ) ( 375624 78200 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 103200 ) ( 375624 103200 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 128200 ) ( 375624 128200 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 153200 ) ( 375624 153200 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 178200 ) ( 375624 178200 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 203200 ) ( 375624 203200 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 228200 ) ( 375624 228200 )
      NEW M9 1600 + SHAPE STRIPE ( 28200 2160 ) ( 28200 251100 )
      NEW M9 1600 + SHAPE STRIPE ( 78200 2160 ) ( 78200 251100 )
      NEW M9 1600 + SHAPE STRIPE ( 128200 2160 ) ( 128200 251100 )
      NEW M9 1600 + SHAPE STRIPE ( 178200 2160 ) ( 178200 251100 )
      NEW M9 1600 + SHAPE STRIPE ( 228200 2160 ) ( 228200 251100 )
      NEW M9 1600 + SHAPE STRIPE ( 278200 2160 ) ( 278200 251100 )
      NEW M9 1600 + SHAPE STRIPE ( 328200 2160 ) ( 328200 251100 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE STRIPE ( 2160 2430 ) ( 375624 2430 )
      NEW M2 18 + SHAPE STRIPE ( 2160 2430 ) ( 375624 2430 )
      NEW M5 120 + SHAPE STRIPE ( 1800 2160 ) ( 1800 251100 )
      NEW M6 288 + SHAPE STRIPE ( 2160 6800 ) ( 375624 6800 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 21800 ) ( 375624 21800 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 46800 ) ( 375624 46800 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 71800 ) ( 375624 71800 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 96800 ) ( 375624 96800 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 121800 ) ( 375624 121800 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 146800 ) ( 375624 146800 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 171800 ) ( 375624 171800 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 196800 ) ( 375624 196800 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 221800 ) ( 375624 221800 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 246800 ) ( 375624 246800 )
      NEW M9 1600 + SHAPE STRIPE ( 21800 2160 ) ( 21800 251100 )
      NEW M9 1600 + SHAPE STRIPE ( 71800 2160 ) ( 71800 251100 )
      NEW M9 1600 + SHAPE STRIPE ( 171800 2160 ) ( 171800 251100 )
      NEW M9 1600 + SHAPE STRIPE ( 221800 2160 ) ( 221800 251100 )
      NEW M9 1600 + SHAPE STRIPE ( 271800 2160 ) ( 271800 251100 )
      NEW M9 1600 + SHAPE STRIPE ( 321800 2160 ) ( 321800 251100 )
      NEW M9 1600 + SHAPE STRIPE ( 371800 2160 ) ( 371800 251100 ) ;
END SPECIALNETS
END DESIGN
