source $::env(PLATFORM_DIR)/setRC.tcl

# The kit's clock wire estimate of 51 mohm/um is far above M5, which carries the trunks.
set_wire_rc -clock -layer M5
