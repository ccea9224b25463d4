# Move the ordering partition's core_clk pin 50 um into the die
/^ *- core_clk + NET/,/;/s/+ \(FIXED\|PLACED\) ( \([-0-9]*\) [-0-9]* )/+ \1 ( \2 50000 )/
