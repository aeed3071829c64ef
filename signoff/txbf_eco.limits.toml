# Proustite-TXBF I/O ECO port budgets, from the specification's ECO section
# The first port entry that matches a port binds, so the ECO's configuration
# includes this file ahead of the base's limits.

kind = "block"
kit = "sky130hd"

# Channel input from the PHY
[[timing.port]]
name = ["ch_*"]
modes = ["func"]
input_ns = [0.0, 4.6]

# Steering output to the PHY, st_ready included
[[timing.port]]
name = ["st_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
