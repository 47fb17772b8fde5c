# The first AND2 of the placed slice becomes an OR2 with the same pins.
0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /
