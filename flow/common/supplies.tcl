# SUPPLIES
# Buffers from port buffering, repair and the scan ports are newer than the grid, so their supply
# pins join the grid's nets here.
global_connect
