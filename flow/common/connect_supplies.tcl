# Supply connections

# Connect the supply pins of cells that the last step added
global_connect
