# Supply pins of new cells
# Buffers that placement and repair add after the grid is built keep their supply pins open, and nothing in
# the stock flow joins them, so the stored connection rules are applied again.
global_connect
