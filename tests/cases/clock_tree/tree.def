VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 3 ;
  - clkbuf BUFx4_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
  - ff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
  - ff_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
END COMPONENTS
PINS 3 ;
  - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
  - d + NET d + DIRECTION INPUT + USE SIGNAL ;
  - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
  - clk_core ( PIN clk_core ) ( clkbuf A ) + USE CLOCK ;
  - clk_buf ( clkbuf Y ) ( ff_0 CLK ) ( ff_1 CLK ) + USE CLOCK ;
  - d ( PIN d ) ( ff_0 D ) ;
  - stage ( ff_0 QN ) ( ff_1 D ) ;
  - q ( ff_1 QN ) ( PIN q ) ;
END NETS
END DESIGN
