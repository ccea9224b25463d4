# Bank constraints without the sweep flag's output delay

source [file join [file dirname [info script]] .. .. constraints amo_bank.func.sdc]

unset_output_delay -clock core_clk [get_ports sweep_busy]
