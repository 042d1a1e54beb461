# ----------------------------------------------------------------------
# skewed.def
# Two port registers, one behind six clock buffers
# ----------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skewed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;

COMPONENTS 10 ;
    - input_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - output_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 36000 1080 ) N ;
    - clock_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - clock_buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 11000 1080 ) N ;
    - clock_buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 16000 1080 ) N ;
    - clock_buffer_4 BUFx2_ASAP7_75t_L + PLACED ( 21000 1080 ) N ;
    - clock_buffer_5 BUFx2_ASAP7_75t_L + PLACED ( 26000 1080 ) N ;
    - clock_buffer_6 BUFx2_ASAP7_75t_L + PLACED ( 31000 1080 ) N ;
    - request_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 5400 ) N ;
    - response_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 5400 ) N ;
END COMPONENTS

PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1000 ) N ;
    - fabric_clk + NET fabric_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 5000 ) N ;
    - sd_valid + NET sd_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2000 ) N ;
    - pd_valid + NET pd_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 2000 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 6000 ) N ;
    - ahb_hresp + NET ahb_hresp + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 7000 ) N ;
END PINS

NETS 14 ;
    - core_clk ( PIN core_clk ) ( input_flop CLK ) ( clock_buffer_1 A ) + USE CLOCK ;
    - clock_1 ( clock_buffer_1 Y ) ( clock_buffer_2 A ) + USE CLOCK ;
    - clock_2 ( clock_buffer_2 Y ) ( clock_buffer_3 A ) + USE CLOCK ;
    - clock_3 ( clock_buffer_3 Y ) ( clock_buffer_4 A ) + USE CLOCK ;
    - clock_4 ( clock_buffer_4 Y ) ( clock_buffer_5 A ) + USE CLOCK ;
    - clock_5 ( clock_buffer_5 Y ) ( clock_buffer_6 A ) + USE CLOCK ;
    - clock_6 ( clock_buffer_6 Y ) ( output_flop CLK ) + USE CLOCK ;
    - sd_valid ( PIN sd_valid ) ( input_flop D ) + USE SIGNAL ;
    - captured ( input_flop QN ) ( output_flop D ) + USE SIGNAL ;
    - pd_valid ( PIN pd_valid ) ( output_flop QN ) + USE SIGNAL ;
    - fabric_clk ( PIN fabric_clk ) ( request_flop CLK ) ( response_flop CLK ) + USE CLOCK ;
    - ahb_hsel ( PIN ahb_hsel ) ( request_flop D ) + USE SIGNAL ;
    - request ( request_flop QN ) ( response_flop D ) + USE SIGNAL ;
    - ahb_hresp ( PIN ahb_hresp ) ( response_flop QN ) + USE SIGNAL ;
END NETS

END DESIGN
