# After global placement: drop the placement regions
# The regions only steer global placement. They are fences to every later step,
# so a buffer on a wire between two groups could stand only in the few strips
# that no region covers. Without them repairs put buffers where the wires run,
# and legalization keeps the groups where global placement left them.
set block [ord::get_db_block]
set count [llength [$block getRegions]]
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
utl::info FLW 965 "Dropped $count placement regions after global placement."
