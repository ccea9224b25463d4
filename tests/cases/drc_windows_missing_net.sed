# Rename the first touched net to one that the layout lacks
0,/^[a-z]/s/\([a-z]*\) \(.*\)$/\1 \2_missing/
