# The stock clock wire value (51 ohm/um) is far above the M4 and M5 layers
# that the tree is routed on, and would make the tree deeper than it needs.
set_wire_rc -clock -layer M5
