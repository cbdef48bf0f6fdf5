VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_power_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 7 ;
    - clk_trunk_0 BUFx4_ASAP7_75t_R ;
    - clkbuf_0 BUFx2_ASAP7_75t_R ;
    - gate_0 ICGx1_ASAP7_75t_R ;
    - flop_0 SDFHx1_ASAP7_75t_L ;
    - flop_1 SDFHx1_ASAP7_75t_L ;
    - flop_2 SDFHx1_ASAP7_75t_L ;
    - sram_0 fakeregfile_128x64 ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( clk_trunk_0 A ) ;
    - clk_trunk ( clk_trunk_0 Y ) ( gate_0 CLK ) ( flop_0 CLK ) ( sram_0 wclk ) ( sram_0 rclk ) ;
    - gated ( gate_0 GCLK ) ( flop_1 CLK ) ;
    - enable ( flop_0 QN ) ( gate_0 ENA ) ( flop_1 D ) ;
    - reg_clk ( PIN reg_clk ) ( clkbuf_0 A ) ;
    - reg_tree ( clkbuf_0 Y ) ( flop_2 CLK ) ;
    - data ( flop_1 QN ) ( flop_2 D ) ;
END NETS
END DESIGN
