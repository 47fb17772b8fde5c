VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tpf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 460000 228000 ) ;
COMPONENTS 6 ;
    - u_ring_even fakeram7_2048x39 + FIXED ( 119330 41760 ) FN ;
    - u_ring_odd fakeram7_2048x39 + FIXED ( 155660 41760 ) N ;
    - u_slice0 tpf_slice + FIXED ( 5000 123320 ) N ;
    - u_slice1 tpf_slice + FIXED ( 5000 5040 ) N ;
    - u_slice2 tpf_slice + FIXED ( 237330 5040 ) FN ;
    - u_slice3 tpf_slice + FIXED ( 349660 5040 ) FN ;
END COMPONENTS
END DESIGN
