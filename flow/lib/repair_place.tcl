# Setup repair after the placement's design repair, so that the placed slack
# shows what the RTL and the floorplan allow. The clock is still ideal.
repair_timing_helper -setup

# Repair buffers join the supplies
global_connect
