# Wiring check after routing

set fault_count [check_wiring]
puts "route: $fault_count wiring faults"
