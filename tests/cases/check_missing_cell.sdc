# Bank constraints with an exception that a quiet query leaves empty

source [file join [file dirname [info script]] .. .. constraints amo_bank.func.sdc]

set_multicycle_path -setup 2 -to [get_cells -quiet u_line_reg*]
