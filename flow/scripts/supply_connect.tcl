# Supply pins of new cells

# Connect the supply pins of buffers and resized cells
# The repair steps add cells with their supply pins open, and the flow connects
# them only at its final report.
global_connect
