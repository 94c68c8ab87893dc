# PIN SIDES
set east_ports {}
set west_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { [regexp {^(retire_|fallback)} $name] } {
    lappend east_ports $name
  } else {
    lappend west_ports $name
  }
}

set_io_pin_constraint -region left:* -pin_names $west_ports
set_io_pin_constraint -region right:* -pin_names $east_ports
