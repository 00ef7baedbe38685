# ============================================================================
# scan_swap.tcl : plain flip-flops to scan flip-flops
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan nets
# ----------------------------------------------------------------------------

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "no scan_en port to drive the scan enables"
}
set scan_enable_net [$scan_enable_port getNet]

# Chains are stitched after placement. Until then every SI is held low by
# one tie cell, which placement splits into local ties.
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_net [$block findNet scan_tie_low]
if {$tie_net eq "NULL"} {
  set tie_net [odb::dbNet_create $block scan_tie_low]
  set tie [odb::dbInst_create $block $tie_master scan_tie_low]
  [$tie findITerm [lindex $tie_low 1]] connect $tie_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$old_master getName] -> drive flavor]} {
    continue
  }
  set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$new_master eq "NULL"} {
    error "no scan twin for [$old_master getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
set summary [open $report_dir/scan_swap.txt w]
puts $summary [format "%-28s %8d" "flops swapped" $swapped]
puts $summary [format "%-28s %8d" "plain flops left" $plain]
close $summary
puts "scan swap: $swapped flops swapped, $plain plain flops left"

if {$plain > 0} {
  error "plain flip-flops without a scan twin remain"
}

write_db $build_dir/2_floorplan.odb
