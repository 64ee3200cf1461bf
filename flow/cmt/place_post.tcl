# cmt after global placement: scan chains, then the east strip's region goes

source $::env(FLOW_LIB)/scan_stitch.tcl

# Global placement keeps the AXI port and the allocator inside their region.
# With the region still there, the detailed placer ran for over 20 minutes
# on one thread without finishing, so legalization and every later step see
# the cells where global placement left them, with no region.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
