# SRAM pin edges off the M5 track grid
# The router found no path to some M4 pins of the lane 2 price SRAM (r07, r08), whose pin edge
# lies on the M5 track grid, so that an M5 track runs through every one of its pins. The six
# SRAMs that routed have their pin edge 16 or 32 nm past an M5 track. An SRAM on the grid is
# moved east by a third of the pitch, which the channel takes up, before the router starts.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block findTrackGrid [$tech findLayer M5]]
lassign [$grid getGridPatternX 0] origin count pitch
set moved 0
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set offset [expr {($origin - $x) % $pitch}]
  if {$offset > [expr {$pitch / 2}]} {
    continue
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $pitch / 3}] $y
  $inst setPlacementStatus $status
  utl::info FLW 862 "[$inst getName] moved east by [expr {$pitch / 3}] nm off the M5 track grid"
  incr moved
}
utl::info FLW 863 "$moved SRAMs moved off the M5 track grid"
