# Placement completion

# Connect the supplies of the cells that placement and repair added, so that the placed database
# has no open supply pin.
global_connect
