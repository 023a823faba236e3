# WIRE ESTIMATES
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform's clock estimate is 51 ohm/um, while the tree is built on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5
