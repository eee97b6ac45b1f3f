# Top with slices 2 and 3 moved 4 um right, so one channel is 10.048 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN raim_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 590112 198720 ) ;
COMPONENTS 8 ;
    - u_slice_0 raim_slice + FIXED ( 4320 4320 ) N ;
    - u_slice_1 raim_slice + FIXED ( 73440 4320 ) N ;
    - u_slice_2 raim_slice + FIXED ( 146560 4320 ) N ;
    - u_slice_3 raim_slice + FIXED ( 215680 4320 ) N ;
    - u_slice_4 raim_slice + FIXED ( 315360 4320 ) N ;
    - u_slice_5 raim_slice + FIXED ( 384480 4320 ) N ;
    - u_slice_6 raim_slice + FIXED ( 453600 4320 ) N ;
    - u_slice_7 raim_slice + FIXED ( 522720 4320 ) N ;
END COMPONENTS
END DESIGN
