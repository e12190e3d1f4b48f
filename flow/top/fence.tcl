# FENCE RELEASE
# The fence has kept the top's own logic in the west end through global
# placement. The detailed placer would keep every cell outside its group out
# of it, and repair buffers join no group, so the fence goes before
# legalization, which only moves cells locally.
set block [ord::get_db_block]
set region [$block findRegion west_end]
if { $region eq "NULL" } {
  utl::error FLW 912 "The west end region is missing."
}
set group [$block findGroup west_end]
set members [llength [$group getInsts]]
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
utl::info FLW 913 "West end fence released from $members cells."
