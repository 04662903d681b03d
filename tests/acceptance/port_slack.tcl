# worst setup and hold slack through each port, in ps, or "none" where no constrained path
# passes; an input whose net reaches no pin is left unconstrained by its own input delay
proc port_slack {object side} {
  if {[get_property $object direction] == "input"} {
    set net [get_nets -quiet [get_full_name $object]]
    if {$net != "" && [llength [get_pins -quiet -of_objects $net]] == 0} {
      return none
    }
  }
  set slack [get_property $object slack_$side]
  return [expr {abs($slack) > 1e20 ? "none" : [format %.3f $slack]}]
}

proc write_port_slack {channel} {
  set ports {}
  foreach object [get_ports *] {
    if {[get_property $object direction] in {input output}} {
      lappend ports [list [get_full_name $object] $object]
    }
  }
  foreach entry [lsort -index 0 $ports] {
    lassign $entry port object
    puts $channel [join [list port $port [get_property $object direction] \
      [port_slack $object max] [port_slack $object min]] \t]
  }
}
