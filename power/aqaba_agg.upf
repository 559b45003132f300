upf_version 2.1
set_design_top aqaba_agg

# DOMAINS
create_power_domain PD_TOP -include_scope
create_power_domain PD_AGG -elements {u_slice0 u_slice1 u_slice2 u_slice3}

# SUPPLIES
create_supply_port VDD
create_supply_port VDD_AGG
create_supply_port VSS
create_supply_net VDD -domain PD_TOP
create_supply_net VSS -domain PD_TOP
create_supply_net VDD_AGG -domain PD_AGG
create_supply_net VSS -domain PD_AGG -reuse
connect_supply_net VDD -ports VDD
connect_supply_net VDD_AGG -ports VDD_AGG
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_AGG -primary_power_net VDD_AGG -primary_ground_net VSS

# POWER STATES
# VDD_AGG is switched off the die by the board's regulator, so no switch is declared here.
add_port_state VDD -state {ON 0.70}
add_port_state VSS -state {ON 0.00}
add_port_state VDD_AGG -state {ON 0.70} -state {OFF off}
create_pst aqaba_agg_pst -supplies {VDD VDD_AGG VSS}
add_pst_state agg_on -pst aqaba_agg_pst -state {ON ON ON}
add_pst_state agg_off -pst aqaba_agg_pst -state {ON OFF ON}

# ISOLATION
# The clamps (g_clamp[s].u_clamp) are AND gates on VDD in the top that the RTL already holds, so
# these strategies describe them and must add no cells. Each slice's outputs form two groups, each with
# its own enable inside its clamp: agg_power_good & (test_mode | status_open) for the status
# outputs, and agg_power_good & (test_mode | data_open) for the data outputs. Each output is ANDed
# with its enable, so the enables pass the outputs while high and isolate them to 0 while low, which
# is isolation sense low.
# Both rails run at the same voltage, so no level shifter is needed.
set_isolation iso_status_0 -domain PD_AGG -applies_to outputs \
  -elements {u_slice0/clear_done u_slice0/bist_done u_slice0/bist_fail u_slice0/scan_out} \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 -location parent \
  -isolation_signal {g_clamp[0].u_clamp/status_enable} -isolation_sense low

set_isolation iso_data_0 -domain PD_AGG -applies_to outputs \
  -elements {u_slice0/req_credit u_slice0/cpl_valid u_slice0/cpl_data u_slice0/drop_valid u_slice0/drop_cause} \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 -location parent \
  -isolation_signal {g_clamp[0].u_clamp/data_enable} -isolation_sense low

set_isolation iso_status_1 -domain PD_AGG -applies_to outputs \
  -elements {u_slice1/clear_done u_slice1/bist_done u_slice1/bist_fail u_slice1/scan_out} \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 -location parent \
  -isolation_signal {g_clamp[1].u_clamp/status_enable} -isolation_sense low

set_isolation iso_data_1 -domain PD_AGG -applies_to outputs \
  -elements {u_slice1/req_credit u_slice1/cpl_valid u_slice1/cpl_data u_slice1/drop_valid u_slice1/drop_cause} \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 -location parent \
  -isolation_signal {g_clamp[1].u_clamp/data_enable} -isolation_sense low

set_isolation iso_status_2 -domain PD_AGG -applies_to outputs \
  -elements {u_slice2/clear_done u_slice2/bist_done u_slice2/bist_fail u_slice2/scan_out} \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 -location parent \
  -isolation_signal {g_clamp[2].u_clamp/status_enable} -isolation_sense low

set_isolation iso_data_2 -domain PD_AGG -applies_to outputs \
  -elements {u_slice2/req_credit u_slice2/cpl_valid u_slice2/cpl_data u_slice2/drop_valid u_slice2/drop_cause} \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 -location parent \
  -isolation_signal {g_clamp[2].u_clamp/data_enable} -isolation_sense low

set_isolation iso_status_3 -domain PD_AGG -applies_to outputs \
  -elements {u_slice3/clear_done u_slice3/bist_done u_slice3/bist_fail u_slice3/scan_out} \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 -location parent \
  -isolation_signal {g_clamp[3].u_clamp/status_enable} -isolation_sense low

set_isolation iso_data_3 -domain PD_AGG -applies_to outputs \
  -elements {u_slice3/req_credit u_slice3/cpl_valid u_slice3/cpl_data u_slice3/drop_valid u_slice3/drop_cause} \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 -location parent \
  -isolation_signal {g_clamp[3].u_clamp/data_enable} -isolation_sense low
