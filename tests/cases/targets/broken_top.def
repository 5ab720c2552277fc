VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sdd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 400000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 399730 FS DO 2222 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_engine0 sdd_engine + FIXED ( 10000 380000 ) N ;
    - u_engine1 sdd_engine + FIXED ( 10000 0 ) N ;
    - u_engine2 sdd_engine + FIXED ( 70000 380000 ) N ;
    - u_engine3 sdd_engine + FIXED ( 70000 0 ) FS ;
    - u_regs.state_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 200000 ) N ;
    - u_fifo.valid_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 100000 ) N ;
    - near_macro BUFx2_ASAP7_75t_R + PLACED ( 20000 20270 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
END COMPONENTS
PINS 5 ;
    - smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -42 ) ( 12 42 )
      + PLACED ( 12 340000 ) N ;
    - pay_data[0] + NET pay_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -42 ) ( 12 42 )
      + PLACED ( 12 100000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 )
      + PLACED ( 60012 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M8 ( -12 -42 ) ( 12 42 )
      + PLACED ( 61012 42 ) N ;
    - rp_ack + NET rp_ack + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M7 ( -12 -42 ) ( 12 42 )
      + PLACED ( 30012 399958 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_fifo.valid_q$_DFF_P_ QN ) + USE SIGNAL ;
    - pay_data[0] ( PIN pay_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
