# PORT BUFFERS
# The buffers that the flow puts at the ports stay dont-touch from here on.
# A later repair rebuilt the gate behind fallback with its buffer merged in,
# so the port met logic directly.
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

# SETUP REPAIR ON PLACEMENT WIRES
# Setup is repaired once here, as the flow's optional post-placement step
# would, so that the clock tree is built on a placement that meets the clock.
estimate_parasitics -placement
repair_timing_helper -setup
