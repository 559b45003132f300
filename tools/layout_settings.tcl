# Sourced by the layout stages behind placement (TOOL_SETTINGS). No limit of the project asks for
# crosstalk, so laypnr's noise cures stay off, which would otherwise buffer resets, block inputs and
# wires over the macros.
set_signoff_parts -noise_cures 0

# laypnr's hold repair also pads ends that already meet its margin unless -hold_missed_only is given.
set ::hold_repair_options {-hold_missed_only}
