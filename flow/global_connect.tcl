# supplies of repair buffers
# repair_design adds buffers without supply connections, and the flow joins
# them to the grid only at a later stage.
global_connect
