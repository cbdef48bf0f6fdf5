VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 13 ;
    - flop_0 SDFHx1_ASAP7_75t_L ;
    - flop_1 SDFHx1_ASAP7_75t_L ;
    - inverter_0 INVx1_ASAP7_75t_R ;
    - inverter_1 INVx1_ASAP7_75t_R ;
    - sram_0 fakeregfile_128x64 ;
    - rebuffer1 BUFx2_ASAP7_75t_R ;
    - hold1 HB1xp67_ASAP7_75t_R ;
    - hold2 HB1xp67_ASAP7_75t_R ;
    - hold3 BUFx2_ASAP7_75t_R ;
    - hold4 HB2xp67_ASAP7_75t_R ;
    - hold5 HB1xp67_ASAP7_75t_R ;
    - hold6 BUFx2_ASAP7_75t_R ;
    - hold7 HB1xp67_ASAP7_75t_R ;
END COMPONENTS
PINS 3 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 11 ;
    - link_0 ( flop_0 QN ) ( hold1 A ) ;
    - link_0_held ( hold1 Y ) ( flop_1 SI ) ;
    - link_1 ( flop_1 QN ) ( hold2 A ) ;
    - link_1_held ( hold2 Y ) ( hold3 A ) ;
    - scan_out[0] ( hold3 Y ) ( PIN scan_out[0] ) ;
    - data_in ( PIN data_in ) ( hold4 A ) ;
    - address_held ( hold4 Y ) ( rebuffer1 A ) ;
    - address ( rebuffer1 Y ) ( sram_0 waddr_in[0] ) ( hold5 A ) ( hold6 A ) ( hold7 A ) ;
    - next_held ( hold5 Y ) ( flop_0 D ) ( inverter_0 A ) ;
    - data_out ( hold6 Y ) ( PIN data_out ) ;
    - shared_held ( hold7 Y ) ( flop_0 SI ) ( inverter_1 A ) ;
END NETS
END DESIGN
