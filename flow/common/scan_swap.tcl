# SCAN FLOP SWAP
# Each DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage and name. The kit's scan flop has the
# same QN polarity and, like every flop of the design, no asynchronous reset.
# SI joins the flop's own D net until the chains are stitched by location after placement, so the
# function holds whatever scan_en does and no new timing path appears.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_net [$block findNet scan_en]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  [$scan_inst findITerm SI] connect [dict get $nets D]
  incr swapped
}

set plain_left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain_left
  }
}
puts "scan swap: $swapped flops swapped, $plain_left plain flops left"
if {$plain_left > 0} {
  error "plain flops without a scan twin remain"
}
