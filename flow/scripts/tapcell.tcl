source [file join [file dirname [info script]] floorplan_plan.tcl]

# no rows in the SRAM channels: they carry only the pin nets, so no rail or via stack
# to the M5 straps stands between the M4 pins and the routes that leave them
# The cut reaches through the macro halo above and below the row. Cut at the SRAM height
# only, the halo rows kept 3 um slivers between two halos at every channel mouth, where
# two ground rails of run r12 reached no strap and the drop peaked at 3.9%.
set block [ord::get_db_block]
set halo_y [plan_dbu $::env(MACRO_ROWS_HALO_Y)]
set cut 0
foreach slot [plan_sram_slots [plan_outline]] {
  lassign [lmap value [dict get $slot channel] {plan_dbu $value}] channel_x0 channel_y0 channel_x1 channel_y1
  set channel_y0 [expr {$channel_y0 - $halo_y}]
  set channel_y1 [expr {$channel_y1 + $halo_y}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $channel_y0 || [$box yMin] >= $channel_y1 ||
        [$box xMax] <= $channel_x0 || [$box xMin] >= $channel_x1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set spacing [$row getSpacing]
    set orient [$row getOrient]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($channel_x0 - $x0) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $spacing
    }
    set east_x [expr {$x0 + (($channel_x1 - $x0 + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {($x1 - $east_x) / $spacing}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $spacing
    }
    incr cut
  }
}
utl::info FLW 854 "$cut rows cut at the SRAM channels"

# the kit's tap cell also serves as end cap, so every row segment ends in taps
tapcell \
  -distance $::env(LZP_TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
