# Supply connections

# Connect the supply pins of cells that the step added, such as port buffers
global_connect
