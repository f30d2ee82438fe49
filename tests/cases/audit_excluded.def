# Placed netlist with two four-input gates, which the cell audit must reject
# expect: slice_pair: u_low/u_all (sg13g2_and4_1)
# expect: slice_pair: u_high/u_all (sg13g2_and4_1)
# expect: not approved          2
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slice_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 6 ;
    - u_low/u_all sg13g2_and4_1 + PLACED ( 4800 3780 ) N ;
    - u_low/u_flop sg13g2_dfrbpq_1 + PLACED ( 9600 3780 ) N ;
    - u_high/u_all sg13g2_and4_1 + PLACED ( 4800 7560 ) FS ;
    - u_high/u_flop sg13g2_dfrbpq_1 + PLACED ( 9600 7560 ) FS ;
    - u_tie sg13g2_tiehi + PLACED ( 19200 3780 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 24000 3780 ) N ;
END COMPONENTS
END DESIGN
