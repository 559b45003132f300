# ARGUMENTS
set boxes {}
set views {}
set kept {}
set sources {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -top      { set argv [lassign $argv top] }
        -out      { set argv [lassign $argv out] }
        -threads  { set argv [lassign $argv threads] }
        -sdc      { set argv [lassign $argv sdc] }
        -blackbox { set argv [lassign $argv module]; lappend boxes $module }
        -view     { set argv [lassign $argv view]; lappend views $view }
        -keep     { set argv [lassign $argv module]; lappend kept $module }
        default   { lappend sources $word }
    }
}
file mkdir $out
set_thread_count $threads

# LIBRARIES
# Slow corner only. The first file sets the units (ps, fF), so the macros' views, in ns and pF, come last.
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# A hardened block's timing view, where its layout has written one
foreach view $views {
    read_liberty $view
}

# The layout's bars, plus the scan flops, which only the scan swap in layout places.
# DFFHQx4 has no scan twin. No clock gate is inferred, so the RTL's wrappers hold the only ones.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*}

# Leakier twins count as larger, which holds SLVT under its share of the cells.
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

# REGISTERS
# Registers keep their RTL names, values and polarity, so that the sign-off's RTL check
# and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
foreach module $kept {
    set_keep_hierarchy -in_place $module
}
foreach module $boxes {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Late paths count 5% more than at sign-off, which leaves room for what scan and placement cost.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 2000 > $out/paths.txt

# Share of cells by threshold flavour; the specification allows SLVT on at most 28%
set flavours {LVT 0 RVT 0 SLVT 0}
set total 0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    switch -glob -- $name {
        *_ASAP7_75t_SL { dict incr flavours SLVT }
        *_ASAP7_75t_L  { dict incr flavours LVT }
        *_ASAP7_75t_R  { dict incr flavours RVT }
        default        { continue }
    }
    incr total
}
set report [open $out/flavours.txt w]
dict for {flavour count} $flavours {
    puts $report [format "%-5s %7d %6.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report

# NETLIST
write_netlist $out/$top.v
