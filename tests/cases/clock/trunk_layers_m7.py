# Deliberate bad input: allow trunks on M7 only, so that the trunk wires on M6 count as below the
# trunk layers
trunk_layers = {"M7"}
