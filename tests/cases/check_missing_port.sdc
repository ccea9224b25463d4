# Bank constraints with a delay on a port that the bank lacks

source [file join [file dirname [info script]] .. .. constraints amo_bank.func.sdc]

set_output_delay -clock core_clk 500 [get_ports sweep_done]
