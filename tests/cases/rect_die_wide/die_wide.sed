# The rectangle widened to 350.048 um, 48 nm more than its slot, in a DEF or in the top's LEF.
s/^DIEAREA ( 0 0 ) ( [0-9]* \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( 350048 \1 ) ;/
s/^  SIZE [0-9.]* BY /  SIZE 350.048 BY /
