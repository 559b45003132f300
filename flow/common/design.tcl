# WIRES
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit prices clock wires at 51 ohm/um, several times the upper layers that the tree will use.
set_wire_rc -clock -layer M5

# CELL CHOICE
# DFFHQx4 has no scan twin, and the x1p and xp cells crowd the pin tracks.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG*}]
