# Analog supply straps of the placed top with the south VDDA strap narrowed from 20 um to 4 um,
# which at the PHY's 80 mA exceeds TopMetal2's 16 mA/um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mirror_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3824640 2390220 ) ;

COMPONENTS 1 ;
- u_phy mirror_link_phy + FIXED ( 3254560 744240 ) N ;
END COMPONENTS

PINS 2 ;
- VDDA + NET VDDA + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER TopMetal2 ( -2000 -10000 ) ( 0 10000 ) + FIXED ( 3824640 1484240 ) N ;
- VSSA + NET VSSA + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT + LAYER TopMetal2 ( -2000 -10000 ) ( 0 10000 ) + FIXED ( 3824640 1514240 ) N ;
END PINS

SPECIALNETS 2 ;
- VDDA ( u_phy VDDA ) ( PIN VDDA )
  + ROUTED TopMetal2 20000 + SHAPE STRIPE ( 3804560 1484240 ) ( 3824640 1484240 )
    NEW TopMetal2 4000 + SHAPE STRIPE ( 3804560 904240 ) ( 3824640 904240 )
  + USE POWER ;
- VSSA ( u_phy VSSA ) ( PIN VSSA )
  + ROUTED TopMetal2 20000 + SHAPE STRIPE ( 3804560 1514240 ) ( 3824640 1514240 )
    NEW TopMetal2 20000 + SHAPE STRIPE ( 3804560 874240 ) ( 3824640 874240 )
  + USE POWER ;
END SPECIALNETS

END DESIGN
