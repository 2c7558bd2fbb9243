# PLACEMENT REGIONS
# Only registers and clock gates keep their RTL names after synthesis, so a
# region holds those, and the logic between them follows by its wires.
proc region_create {name box insts} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  return [llength $insts]
}

# The placer keeps every other cell out of a region, inclusive or not, so the
# logic between a region's registers cannot join them there. Each level sets
# after which placement its regions are removed, and later steps go on from
# the places that they gave.
proc region_release {} {
  set block [ord::get_db_block]
  set count 0
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr count
  }
  return $count
}
