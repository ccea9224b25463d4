# A filler cell moves one site east
s/^\(    - FILLER_0_10 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( \)1620 1080 )/\11674 1080 )/
