# The platform's clock wire estimate is 51 ohm/um, but the tree is routed on
# M4 and M5, which have about a third of that.
set_wire_rc -clock -layer M5
