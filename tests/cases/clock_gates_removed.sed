# The clock gate check must fail on a netlist whose gates were taken out
/^ *ICGx[0-9]*_ASAP7_75t_[A-Z]* .*(/,/);/d
