# PORT BUFFERS
# The port buffers are set dont-touch, because a later repair once merged the
# buffer of fallback into the gate behind it and left the port on logic.
set port_buffers 0
foreach port [get_ports *] {
  set net [get_nets -quiet -of_objects $port]
  if { $net == "" } {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    set cell [get_cells -of_objects $pin]
    if { [string match "BUF*" [get_property [get_lib_cells -of_objects $cell] name]] } {
      set_dont_touch $cell
      incr port_buffers
    }
  }
}
puts "Port buffers kept: $port_buffers"

# SETUP REPAIR BEFORE THE TREE
estimate_parasitics -placement
repair_timing_helper -setup
