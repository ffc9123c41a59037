# Supply pins of the cells added since the floorplan

# Port and repair buffers are created after the grid, and the flow connects their
# supplies only at the final report, so they are joined to VDD and VSS here.
global_connect
