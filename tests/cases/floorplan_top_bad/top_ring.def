# Fault: a signal wire through the keep-out ring, clear of the PLL itself
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tso_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 810000 376000 ) ;
COMPONENTS 6 ;
    - u_port0 tso_port + FIXED ( 10000 8000 ) N ;
    - u_port1 tso_port + FIXED ( 210000 8000 ) N ;
    - u_port2 tso_port + FIXED ( 410000 8000 ) N ;
    - u_port3 tso_port + FIXED ( 610000 8000 ) N ;
    - u_pll core_pll + FIXED ( 12096 321024 ) N ;
    - u_enable_buf BUFx2_ASAP7_75t_R + PLACED ( 80000 345438 ) N ;
END COMPONENTS
NETS 2 ;
    - pll_enable ( u_pll enable ) ( u_enable_buf Y ) + USE SIGNAL
      + ROUTED M4 ( 56950 345516 ) ( 80100 * ) ;
    - ref_clk + USE SIGNAL
      + ROUTED M5 ( 62000 300000 ) ( 62000 370000 ) ;
END NETS
SPECIALNETS 3 ;
    - VDDA ( u_pll VDDA ) + USE POWER
      + ROUTED M9 6000 + SHAPE STRIPE ( 19096 321024 ) ( 19096 366024 )
      NEW M9 6000 + SHAPE STRIPE ( 50096 321024 ) ( 50096 366024 ) ;
    - VSS ( u_pll VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 34596 2000 ) ( 34596 374000 ) ;
    - VDD + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 74596 2000 ) ( 74596 374000 )
      NEW M9 2000 + SHAPE STRIPE ( 14596 2000 ) ( 14596 321024 ) ;
END SPECIALNETS
END DESIGN
