# Stop the M9 straps of VSS at y = 40 um, below the lowest VSS pad
/^ *- VSS ( PIN VSS )/,/;$/s/\( M9 [1-9][0-9]* + SHAPE STRIPE ( [-0-9]* [-0-9]* ) ( [-0-9*]*\) [-0-9]* )/\1 40000 )/
