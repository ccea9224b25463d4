# Stop the M8 straps of VDD at x = 30 um, west of every VDD pad
/^ *- VDD ( PIN VDD )/,/;$/s/\( M8 [1-9][0-9]* + SHAPE STRIPE ( [-0-9]* [-0-9]* ) (\) [-0-9]* \([-0-9*]*\) )/\1 30000 \2 )/
