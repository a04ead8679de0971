# Bad constraints for the placement checks
# The exception names a port that does not exist.

set_false_path -from [get_ports no_such_port]
