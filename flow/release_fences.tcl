# Placement fences
# Fences only steer global placement. They are removed before repair, because the buffers
# that repair and the clock tree add join no group and could not be legalized inside them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
