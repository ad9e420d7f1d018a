# Wire estimates after placement

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
