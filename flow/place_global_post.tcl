# READ REGISTERS, THEN SPARE GROUPS
source $::env(FLOW_DIR_PROJECT)/read_registers.tcl
source $::env(FLOW_DIR_PROJECT)/spares.tcl
