# ECO settings

# Threads of each ECO session
set eco_threads 4

# Cells that an ECO may add or move
set eco_max_cells 150

# Outputs that scan insertion rewires after synthesis
set eco_inserted_outputs {scan_out*}
