# READ REGISTERS, PORT BUFFERS AND CLOCK ROOTS, THEN SPARE GROUPS
source $::env(FLOW_DIR_PROJECT)/read_registers.tcl
source $::env(FLOW_DIR_PROJECT)/port_buffers.tcl
source $::env(FLOW_DIR_PROJECT)/spares.tcl
