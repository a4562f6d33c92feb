VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 27000 13000 ) ;

COMPONENTS 1 ;
- u_bank0 pbm_bank + FIXED ( 2700 1080 ) N ;
END COMPONENTS

PINS 2 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M7 ( -272 -6500 ) ( 272 6500 ) + FIXED ( 5272 6500 ) N
  + PORT + LAYER M7 ( -272 -6500 ) ( 272 6500 ) + FIXED ( 16072 6500 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT + LAYER M7 ( -272 -6500 ) ( 272 6500 ) + FIXED ( 10672 6500 ) N
  + PORT + LAYER M7 ( -272 -6500 ) ( 272 6500 ) + FIXED ( 21472 6500 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( * VDD ) ( u_bank0 VDD ) + USE POWER
  + ROUTED M7 544 + SHAPE STRIPE ( 5272 0 ) ( 5272 13000 )
    NEW M7 544 + SHAPE STRIPE ( 16072 0 ) ( 16072 13000 )
    NEW M6 0 + SHAPE STRIPE ( 5272 3057 ) VIA67
    NEW M6 0 + SHAPE STRIPE ( 5272 8457 ) VIA67
    NEW M6 0 + SHAPE STRIPE ( 16072 3057 ) VIA67
    NEW M6 0 + SHAPE STRIPE ( 16072 8457 ) VIA67 ;
- VSS ( * VSS ) ( u_bank0 VSS ) + USE GROUND
  + ROUTED M7 544 + SHAPE STRIPE ( 10672 0 ) ( 10672 13000 )
    NEW M7 544 + SHAPE STRIPE ( 21472 0 ) ( 21472 13000 )
    NEW M6 0 + SHAPE STRIPE ( 10672 5757 ) VIA67
    NEW M6 0 + SHAPE STRIPE ( 10672 11157 ) VIA67
    NEW M6 0 + SHAPE STRIPE ( 21472 5757 ) VIA67
    NEW M6 0 + SHAPE STRIPE ( 21472 11157 ) VIA67 ;
END SPECIALNETS

END DESIGN
