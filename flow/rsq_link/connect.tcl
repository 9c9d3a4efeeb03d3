# Supply connection of placed cells

# connect the port and repair buffers added after the grid
global_connect
