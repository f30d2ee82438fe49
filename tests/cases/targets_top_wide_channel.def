# A top outline of 1.5:1 whose middle channel between partitions is 30 um wide
# expect: FAIL channel between partitions (stub_finder): 20.16 / 30.00 / 20.16 um
# expect: FAIL outline ratio, long side south (stub_finder): 1.5000:1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stub_finder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3393120 2262080 ) ;
COMPONENTS 4 ;
    - u_partition1 event_partition + FIXED ( 4800 646380 ) N ;
    - u_partition3 event_partition + FIXED ( 848160 646380 ) N ;
    - u_partition0 event_partition + FIXED ( 1701360 646380 ) N ;
    - u_partition2 event_partition + FIXED ( 2544720 646380 ) N ;
END COMPONENTS
END DESIGN
