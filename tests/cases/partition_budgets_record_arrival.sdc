# Budgets with the record arrival at the ordering partition too early

source [file join [file dirname [info script]] .. .. constraints partition_budgets.sdc]

# Ask for the records earlier than the top delivers them (285 ps on layout top 11)
set record_arrival 250
