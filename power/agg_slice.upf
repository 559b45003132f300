upf_version 2.1
set_design_top agg_slice

# DOMAIN
# The whole slice is on the switched rail. Its outputs are clamped in the top, so it holds no
# isolation of its own.
create_power_domain PD_AGG -include_scope

# SUPPLIES
create_supply_port VDD_AGG
create_supply_port VSS
create_supply_net VDD_AGG -domain PD_AGG
create_supply_net VSS -domain PD_AGG
connect_supply_net VDD_AGG -ports VDD_AGG
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_AGG -primary_power_net VDD_AGG -primary_ground_net VSS

# POWER STATES
add_port_state VDD_AGG -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {ON 0.00}
