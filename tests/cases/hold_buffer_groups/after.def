VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 6 ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1620 270 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2700 270 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5400 270 ) N ;
    - u_line.strobe_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 270 ) N ;
    - u_line.seen_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 270 ) N ;
END COMPONENTS
PINS 3 ;
    - line_strobe + NET line_strobe + DIRECTION INPUT + USE SIGNAL ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
    - status_strobe_seen + NET status_strobe_seen + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - line_strobe ( PIN line_strobe ) ( input1 A ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_line.strobe_reg CLK ) ( u_line.seen_reg CLK ) + USE CLOCK ;
    - net1 ( input1 Y ) ( hold1 A ) + USE SIGNAL ;
    - net2 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - net3 ( hold2 Y ) ( u_line.strobe_reg D ) + USE SIGNAL ;
    - net4 ( u_line.strobe_reg QN ) ( hold3 A ) + USE SIGNAL ;
    - net5 ( hold3 Y ) ( u_line.seen_reg D ) + USE SIGNAL ;
    - status_strobe_seen ( u_line.seen_reg QN ) ( PIN status_strobe_seen ) + USE SIGNAL ;
END NETS
END DESIGN
