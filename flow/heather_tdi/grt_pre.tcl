# PORT DELAYS
# The port delays follow a register near the mean arrival, which is found only once the wires are known,
# so the constraints are read again on the placement's wires before the global routes and their repair.
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
estimate_parasitics -placement
source $::env(TOP_CONSTRAINTS)

# SETUP MARGIN
# Global routes read the calibration address paths up to 8 ps faster than extraction does after detailed
# routing, and the hold repair of this stage spends setup slack down to the margin.
set ::env(SETUP_SLACK_MARGIN) 8
