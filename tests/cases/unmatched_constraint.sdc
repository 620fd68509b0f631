# Constraints with a query that matches nothing

source constraints/rotorua_ude.sdc

# Name a port that the design does not have
set_false_path -from [get_ports wr_request_valid]
