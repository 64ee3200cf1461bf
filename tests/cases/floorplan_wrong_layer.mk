# cmt_slice settings with the routing ceiling one layer too high, for the floorplan check's own test
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
