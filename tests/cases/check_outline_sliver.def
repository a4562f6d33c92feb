VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbm_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 92070 ) ;

COMPONENTS 8 ;
- north_0 fakeregfile_128x64 + FIXED ( 10000 58470 ) N ;
- north_1 fakeregfile_128x64 + FIXED ( 20360 58470 ) FN ;
- north_2 fakeregfile_128x64 + FIXED ( 60000 58470 ) N ;
- north_3 fakeregfile_128x64 + FIXED ( 68360 58470 ) FN ;
- south_0 fakeregfile_128x64 + FIXED ( 10000 0 ) FS ;
- south_1 fakeregfile_128x64 + FIXED ( 18360 0 ) S ;
- south_2 fakeregfile_128x64 + FIXED ( 60000 0 ) FS ;
- south_3 fakeregfile_128x64 + FIXED ( 68360 0 ) S ;
END COMPONENTS

END DESIGN
