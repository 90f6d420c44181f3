# Before the clock tree

# The platform estimates clock wire at 51 ohm/um, more than any layer the tree
# routes on (M4 to M6, 12 to 20 ohm/um), so clock nets are estimated as M5.
set_wire_rc -clock -layer M5
