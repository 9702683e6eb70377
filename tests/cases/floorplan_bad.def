# Floorplan check bad case
#
# Each of these must fail the check: a square, mostly empty outline, a replay macro turned
# by 90 degrees, a flop against the receive-buffer macro, io_in[0] on the
# north edge, scan_out[1] on M8, a chain that crosses from clk_ring to
# clk_phy_tx, a chain that ends on a synchronizer's first stage, and 22
# missing chains.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sombor_lls ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1830 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 98280 N DO 1830 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_tx_link.u_replay.u_ram_r0_c0.u_macro fakeram_256x128 + FIXED ( 5000 60000 ) W ;
    - u_rx_buffer.u_mem_c0.u_macro fakeregfile_128x64 + FIXED ( 60000 20000 ) N ;
    - u_eject.ej_valid_q SDFHx1_ASAP7_75t_R + PLACED ( 20034 5400 ) N ;
    - u_phy_tx.phy_tx_valid_q SDFHx1_ASAP7_75t_R + PLACED ( 40014 5400 ) N ;
    - u_tx_link.seq_q SDFHx1_ASAP7_75t_R + PLACED ( 20034 10800 ) N ;
    - u_rx_buffer.read1_valid_q SDFHx1_ASAP7_75t_R + PLACED ( 58002 30240 ) N ;
END COMPONENTS
PINS 8 ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -200 ) ( 24 200 )
        + PLACED ( 50000 200 ) N ;
    - clk_phy_tx + NET clk_phy_tx + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -200 ) ( 24 200 )
        + PLACED ( 30000 99800 ) N ;
    - io_in[0] + NET io_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -200 ) ( 24 200 )
        + PLACED ( 40000 99800 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 22000 ) N ;
    - scan_out[0] + NET phy_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 99958 20000 ) N ;
    - scan_out[1] + NET read1_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -80 -80 ) ( 80 80 )
        + PLACED ( 99920 22000 ) N ;
    - rst_ring_n + NET rst_ring_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -200 ) ( 24 200 )
        + PLACED ( 52000 200 ) N ;
END PINS
NETS 10 ;
    - clk_ring ( PIN clk_ring ) ( u_eject.ej_valid_q CLK ) ( u_tx_link.seq_q CLK ) ( u_rx_buffer.read1_valid_q CLK ) + USE SIGNAL ;
    - clk_phy_tx ( PIN clk_phy_tx ) ( u_phy_tx.phy_tx_valid_q CLK ) + USE SIGNAL ;
    - io_in[0] ( PIN io_in[0] ) ( u_eject.ej_valid_q D ) + USE SIGNAL ;
    - rst_ring_n ( PIN rst_ring_n ) ( u_tx_link.seq_q D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_eject.ej_valid_q SI ) + USE SIGNAL ;
    - ej_valid ( u_eject.ej_valid_q QN ) ( u_phy_tx.phy_tx_valid_q SI ) + USE SIGNAL ;
    - phy_tx_valid ( u_phy_tx.phy_tx_valid_q QN ) ( PIN scan_out[0] ) ( u_rx_buffer.read1_valid_q D ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_tx_link.seq_q SI ) + USE SIGNAL ;
    - seq ( u_tx_link.seq_q QN ) ( u_rx_buffer.read1_valid_q SI ) + USE SIGNAL ;
    - read1_valid ( u_rx_buffer.read1_valid_q QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
