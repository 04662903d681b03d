# the platform gives M8 and M9 no resistance, which stops the drop analysis of the supply mesh
# values of the kit's extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# the flow deletes every routing obstruction before it writes the DEF, but the L outline's
# notch is held by obstructions that the database marks as its own and refuses to delete
# (ODB-1111), so those are passed over
rename odb::dbObstruction_destroy ::lzp_obstruction_destroy
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    ::lzp_obstruction_destroy $obstruction
  }
}
