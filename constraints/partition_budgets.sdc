# Partition port budgets

# An input budget is the latest arrival at the pin and an output budget the
# time that the logic beyond the pin needs, in ps from the mean clock arrival.

# Issue bus into a bank
set issue_arrival 950

# Record channel from a bank to the ordering partition
set record_required 910
set record_arrival 360

# Outputs of the ordering partition
set reissue_required 960
set response_required 650
set event_required 800

# Sweep flag out of a bank
set sweep_required 800

# Synchronized core reset
set reset_arrival 400

# Scan ports
set scan_arrival 500
set scan_required 500
set shift_scan_arrival 2500
set shift_scan_required 2500
