VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kelowna ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 117504 42390 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2176 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 N DO 2176 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 0 35100 N DO 2000 BY 1 STEP 54 0 ;
TRACKS X 12 DO 2448 STEP 48 LAYER M5 ;
TRACKS X 9 DO 3264 STEP 36 LAYER M3 ;
COMPONENTS 24 ;
    - u_slice0 slice + FIXED ( 0 4320 ) N ;
    - u_slice1 slice + FIXED ( 31104 4320 ) N ;
    - u_slice2 slice + FIXED ( 62208 4320 ) FN ;
    - u_slice3 slice + FIXED ( 96768 4320 ) FN ;
    - u_alc alc + FIXED ( 19062 30510 ) N ;
    - in_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1000 16200 ) N ;
    - pipeline_a DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 16200 ) N ;
    - pipeline_b DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 16200 ) N ;
    - out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 6000 16200 ) N ;
    - inverter_4 INVx2_ASAP7_75t_R + PLACED ( 32000 16200 ) N ;
    - pipeline_16a DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 16200 ) N ;
    - pipeline_16b DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 16200 ) N ;
    - scan_in_buffer_18 BUFx2_ASAP7_75t_R + PLACED ( 1000 17280 ) N ;
    - t18a SDFHx1_ASAP7_75t_R + PLACED ( 2000 17280 ) N ;
    - t18b SDFHx1_ASAP7_75t_R + PLACED ( 5000 17280 ) N ;
    - scan_out_driver_18 BUFx2_ASAP7_75t_R + PLACED ( 8000 17280 ) N ;
    - t19a SDFHx1_ASAP7_75t_R + PLACED ( 2000 18360 ) N ;
    - u_reg_reset.meta SDFHx1_ASAP7_75t_R + PLACED ( 2000 19440 ) N ;
    - scan_out_driver_20 INVx2_ASAP7_75t_R + PLACED ( 5000 19440 ) N ;
    - u_core_reset.meta DFFASRHQNx1_ASAP7_75t_R + PLACED ( 2000 20520 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 20520 ) N ;
    - stray_buffer BUFx2_ASAP7_75t_R + PLACED ( 50000 35100 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 15120 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
END COMPONENTS
PINS 27 ;
    - seq_stall + NET seq_stall + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 48 20000 ) N ;
    - seq_valid + NET seq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 31056 32000 ) N ;
    - opnd_valid_s0[0] + NET opnd_valid_s0[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + FIXED ( 1000 48 ) N ;
    - opnd_data_s1[0] + NET opnd_data_s1[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + FIXED ( 5000 48 ) N ;
    - res_data_s2[0] + NET res_data_s2[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 48 21000 ) N ;
    - cload_valid + NET cload_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 60000 35000 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M8 ( -48 -12 ) ( 48 12 ) + FIXED ( 48 22000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 48 23000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 48 24000 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 48 25000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 48 26000 ) N ;
    - rst_reg_n + NET rst_reg_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 48 27000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 48 28000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 48 29000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 48 30000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 48 31000 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 48 32000 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 48 33000 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 48 34000 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 48 35000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 48 36000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 48 37000 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 48 38000 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 48 39000 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 48 40000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( -800 -1000 ) ( 800 1000 ) + FIXED ( 10000 1000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M9 ( -800 -1000 ) ( 800 1000 ) + FIXED ( 20000 1000 ) N ;
END PINS
BLOCKAGES 9 ;
    - LAYER M1 RECT ( 31104 30285 ) ( 117504 42390 ) ;
    - LAYER M2 RECT ( 31104 30285 ) ( 117504 42390 ) ;
    - LAYER M3 RECT ( 31104 30285 ) ( 117504 42390 ) ;
    - LAYER M4 RECT ( 31104 30285 ) ( 117504 42390 ) ;
    - LAYER M5 RECT ( 31104 30285 ) ( 117504 42390 ) ;
    - LAYER M6 RECT ( 31104 30285 ) ( 117504 42390 ) ;
    - LAYER M7 RECT ( 31104 30285 ) ( 117504 42390 ) ;
    - LAYER M9 RECT ( 31104 30285 ) ( 117504 42390 ) ;
    - PLACEMENT RECT ( 31104 30240 ) ( 117504 42390 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + ROUTED M9 1600 + SHAPE STRIPE ( 10000 0 ) ( 10000 30000 )
      NEW M9 1600 + SHAPE STRIPE ( 60000 0 ) ( 60000 42390 ) + USE POWER ;
    - VSS ( PIN VSS ) + ROUTED M9 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 30000 ) + USE GROUND ;
END SPECIALNETS
NETS 26 ;
    - clk ( PIN clk ) ( u_slice0 clk ) ( u_slice1 clk ) ( u_slice2 clk ) ( u_slice3 clk ) ( u_alc clk )
      ( t18a CLK ) ( t19a CLK ) ( pipeline_a CLK ) ( pipeline_b CLK ) ( pipeline_16b CLK ) ( plain_flop CLK ) ( u_core_reset.meta CLK ) + USE CLOCK ;
    - clk_reg ( PIN clk_reg ) ( t18b CLK ) ( pipeline_16a CLK ) ( u_reg_reset.meta CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( t18a SE ) ( t18b SE ) ( u_reg_reset.meta SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( in_buffer_0 A ) + USE SIGNAL ;
    - scan_in_0_buffered ( in_buffer_0 Y ) ( pipeline_a D ) + USE SIGNAL ;
    - pipeline_a_q ( pipeline_a QN ) ( pipeline_b D ) + USE SIGNAL ;
    - pipeline_b_q ( pipeline_b QN ) ( u_slice0 scan_in[0] ) + USE SIGNAL ;
    - slice0_out_0 ( u_slice0 scan_out[0] ) ( out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( out_buffer_0 Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_slice0 scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_slice0 scan_out[1] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( inverter_4 A ) + USE SIGNAL ;
    - scan_in_4_inverted ( inverter_4 Y ) ( u_slice1 scan_in[0] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( pipeline_16a D ) + USE SIGNAL ;
    - pipeline_16a_q ( pipeline_16a QN ) ( pipeline_16b D ) + USE SIGNAL ;
    - pipeline_16b_q ( pipeline_16b QN ) ( u_alc scan_in[0] ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( scan_in_buffer_18 A ) + USE SIGNAL ;
    - scan_in_buffered_18 ( scan_in_buffer_18 Y ) ( t18a SI ) + USE SIGNAL ;
    - t18a_q ( t18a QN ) ( t18b SI ) + USE SIGNAL ;
    - t18b_q ( t18b QN ) ( scan_out_driver_18 A ) + USE SIGNAL ;
    - scan_out[18] ( PIN scan_out[18] ) ( scan_out_driver_18 Y ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( t19a SI ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) ( u_reg_reset.meta SI ) + USE SIGNAL ;
    - meta_q ( u_reg_reset.meta QN ) ( scan_out_driver_20 A ) + USE SIGNAL ;
    - scan_out[20] ( PIN scan_out[20] ) ( scan_out_driver_20 Y ) + USE SIGNAL ;
    - n_high ( plain_flop D ) + ROUTED M8 ( 1000 20000 ) ( 5000 20000 ) ;
END NETS
END DESIGN
