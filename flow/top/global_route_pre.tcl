# HOLD BUFFERS IN LVT
# The repair after global routing keeps to the LVT buffers that the tree step used.
set_dont_use [get_lib_cells */BUF*_ASAP7_75t_R]
