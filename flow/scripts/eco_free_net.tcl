# an unchanged net routed again with the changed ones. Its access points and guides are cleared
# as well, because the incremental global route keeps the stored guides of a net whose pins have
# not moved, and those leave some of its pins uncovered (DRT-0215, DRT-0218).
proc eco_free_net {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  foreach iterm [$net getITerms] {
    $iterm clearPrefAccessPoints
  }
  grt::add_net_to_route $net
}
