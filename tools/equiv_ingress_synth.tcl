# ARGUMENTS
lassign $argv top netlist threads
set sources [lrange $argv 3 end]
set_thread_count $threads

# LIBRARIES
# RVT at SS is enough here, since only the logic is compared.
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
read_liberty [glob $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_*.lib.gz]
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]
read_liberty [glob $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_*.lib.gz]
read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz]
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]

# REGISTERS
# Registers keep their RTL names and polarity, so that the checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top -ignore_assertions {*}$sources
synthesize -effort low
write_netlist $netlist
