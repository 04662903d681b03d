# fences off again, the regions stay as guides
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region != "NULL"} {
    foreach inst [$group getInsts] {
      if {[$inst getRegion] == "NULL"} {
        $region addInst $inst
      }
    }
    $region setRegionType SUGGESTED
  }
  odb::dbGroup_destroy $group
}
utl::info FLW 862 "lane fences released"

# supplies of the buffers that repair added
global_connect
