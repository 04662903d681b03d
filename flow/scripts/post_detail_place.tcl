# channel fences off again, the soft blockages stay
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if {[string match sram_channel_* [$region getName]]} {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# supplies of the buffers that repair added
global_connect
