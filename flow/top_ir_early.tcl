# ============================================================================
# top_ir_early.tcl : early static IR drop of the placed top
# ============================================================================

# Two steps on a copy of the placed database, each a session of its own:
#   IR_STEP=netlist   writes the netlist that the chain-storm bench runs
#   IR_STEP=analysis  power at TT from the bench's activity, then the static
#                     drop of VDD and VSS fed at the bump map's feed points
# Both steps rename instances and nets whose names hold a '/' the same way,
# because read_saif takes a '/' for a level of hierarchy.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads

proc fail {message} {
  puts "top_ir: FAIL $message"
  exit 1
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "no file $path"
  }
  return $path
}

set step     [need_env IR_STEP]
set database [need_file [need_env IR_DB]]
set out_dir  [need_env IR_OUT]
if {$step ni {netlist analysis}} {
  fail "unknown IR_STEP $step"
}
file mkdir $out_dir

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Names with '/'
# ----------------------------------------------------------------------------

proc plain_name {name} {
  return [string map {/ _slash_} $name]
}

set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first / $name] < 0} {
    continue
  }
  set new [plain_name $name]
  if {[$block findInst $new] ne "NULL"} {
    fail "cannot rename instance $name, $new exists"
  }
  $inst rename $new
  incr renamed
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string first / $name] < 0} {
    continue
  }
  set new [plain_name $name]
  if {[$block findNet $new] ne "NULL"} {
    fail "cannot rename net $name, $new exists"
  }
  $net rename $new
  incr renamed
}
puts "top_ir: names with a slash renamed: $renamed"

# ----------------------------------------------------------------------------
# Netlist step
# ----------------------------------------------------------------------------

if {$step eq "netlist"} {
  write_verilog $out_dir/top_placed.v

  # Outline for the maps: die, notch (the M9 obstruction that reaches the
  # die's north-east corner, as in flow/top_bumps.py) and tiles
  set die [$block getDieArea]
  set geometry [open $out_dir/geometry.txt w]
  puts $geometry [format "die %.3f %.3f %.3f %.3f" \
    [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M9" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      puts $geometry [format "notch %.3f %.3f %.3f %.3f" \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sched_tile"} {
      continue
    }
    set box [$inst getBBox]
    puts $geometry [format "tile %s %.3f %.3f %.3f %.3f" [$inst getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  close $geometry
  puts "top_ir: netlist written"
  exit 0
}

# ----------------------------------------------------------------------------
# Analysis step: inputs
# ----------------------------------------------------------------------------

set saif       [need_file [need_env IR_SAIF]]
set scope      [need_env IR_SCOPE]
set tile_mw    [need_env IR_TILE_MW]
set volts      [need_env IR_VOLTS]
set nets       {VDD VSS}
set map_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach net $nets {
  need_file $out_dir/$net.vsrc
}
if {![string is double -strict $tile_mw] || $tile_mw <= 0} {
  fail "tile power $tile_mw mW is not a positive number"
}
if {![string is double -strict $volts] || $volts <= 0} {
  fail "supply $volts V is not a positive number"
}

# The IR maps come from the drop heat map, which needs the GUI (run with
# -gui under QT_QPA_PLATFORM=offscreen)
if {![gui::enabled]} {
  fail "the GUI is not enabled, so no drop map per layer can be written"
}

foreach {net type} {VDD POWER VSS GROUND} {
  set net_object [$block findNet $net]
  if {$net_object eq "NULL" || [$net_object getSigType] ne $type} {
    fail "no $type net $net"
  }
}

# ----------------------------------------------------------------------------
# Feed points: each must lie on an M9 strap of its own net
# ----------------------------------------------------------------------------

# analyze_power_grid ties a point that touches no strap to the nearest node
# of the net without a word, so every point is checked here first.
foreach net $nets {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $straps] == 0} {
    fail "$net has no M9 straps"
  }
  set points 0
  set stream [open $out_dir/$net.vsrc]
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 4} {
      fail "$net.vsrc line '$line' is not x,y,size,volts"
    }
    lassign $fields x y size source_volts
    foreach value $fields {
      if {![string is double -strict $value]} {
        fail "$net.vsrc line '$line' holds a value that is not a number"
      }
    }
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set on_strap 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set on_strap 1
        break
      }
    }
    if {!$on_strap} {
      fail "feed point ($x, $y) of $net lies on no M9 strap of $net"
    }
    incr points
  }
  close $stream
  if {$points == 0} {
    fail "$net has no feed points"
  }
  puts "top_ir: feed points $net $points on [llength $straps] M9 straps of $net"
}

# ----------------------------------------------------------------------------
# Power at TT from the chain storm's activity
# ----------------------------------------------------------------------------

# Typical Liberty of every threshold voltage, and the tile's typical abstract
source $platform_dir/liberty_suppressions.tcl
foreach flavor {L SL R} {
  foreach library [liberty_files TT $flavor] {
    read_liberty $library
  }
}
read_block_libraries TT

# Wire and via resistance: the platform's values, which stop at M7 and V8.
# M8 and M9 take the sheet figures of the kit's extraction rules
# (rcx_patterns.rules, RESOVER at minimum width and no neighbour), in the
# platform's units of kohm per um at minimum width.
source $platform_dir/setRC.tcl
set upper_rc {M8 8.44656e-03 M9 8.89465e-03}
foreach {layer resistance} $upper_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
puts "top_ir: layer resistance"
report_layer_rc

# The storm runs clk at 1 GHz and axi_clk at half of it; the kit's Liberty
# counts time in ps
create_clock -name clk -period 1000 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Every pin of the top's cells must take its activity from the run
read_saif -scope $scope $saif
# Reports are read back from files, since the GUI takes string redirection
report_activity_annotation > $out_dir/annotation.txt
set stream [open $out_dir/annotation.txt]
set annotation [read $stream]
close $stream
puts "top_ir: activity annotation"
puts $annotation
set unannotated ""
foreach line [split $annotation "\n"] {
  if {[regexp {^unannotated\s+(\d+)} [string trim $line] -> count]} {
    set unannotated $count
  }
}
if {$unannotated eq ""} {
  fail "no activity annotation report"
}
if {$unannotated > 0} {
  report_activity_annotation -report_unannotated > $out_dir/unannotated.txt
  fail "$unannotated pins without activity, listed in unannotated.txt"
}

puts "top_ir: power report"
report_power -digits 4
puts "top_ir: tile power report"
report_power -digits 4 -instances [get_cells u_tile*]

# The placed top has no clock tree yet: the clock nets run from their ports,
# whose nets' switching no instance of the top draws
puts "top_ir: clock nets"
foreach clock_net {clk axi_clk} {
  report_net -digits 4 $clock_net > $out_dir/$clock_net.net.txt
  set stream [open $out_dir/$clock_net.net.txt]
  puts [join [lrange [split [read $stream] "\n"] 0 6] "\n"]
  close $stream
}

# Nor does STA give the tiles the switching of the top's nets that their
# outputs drive: their capacitance is written for the driver to price
set stream [open $out_dir/tile_output_nets.txt w]
set tile_nets 0
foreach pin [get_pins -of_objects [get_cells u_tile*] -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  puts $stream "[get_full_name $net] [$net capacitance [sta::cmd_scene] max]"
  incr tile_nets
}
close $stream
puts "top_ir: tile output nets $tile_nets"

# ----------------------------------------------------------------------------
# Static drop per rail
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $volts

# Each tile draws its own chain-storm power. PSM puts an instance's power on
# one node per supply terminal and ties that node with 1 mohm to the centre
# of every pin shape of the terminal, here the tile's 13 M6 pin shapes of
# each net, so the tile's current enters its pins at their centres.
#
# IR_TILE_SINKS=vias instead spreads each tile's power evenly over the top's
# M6 to M7 vias on that tile's pins, through one sink instance per via,
# made in this session only, as a comparison of the two assumptions.
set tile_sinks [expr {[info exists ::env(IR_TILE_SINKS)] ? $::env(IR_TILE_SINKS) : "instance"}]
if {$tile_sinks ni {instance vias}} {
  fail "unknown IR_TILE_SINKS $tile_sinks"
}

proc tile_vias {net box} {
  set vias {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} {
        continue
      }
      lassign [$sbox getViaXY] x y
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        lappend vias [list $x $y]
      }
    }
  }
  return $vias
}

# The sink masters come in through a library LEF of their own, so that the
# timer knows their cells
if {$tile_sinks eq "vias"} {
  set half 36
  set side [expr {2.0 * $half / $dbu}]
  set lef [open $out_dir/top_ir_sinks.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
  foreach {net use} {VDD POWER VSS GROUND} {
    puts $lef "MACRO top_ir_sink_$net\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $side BY $side ;"
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 $side $side ;\n    END\n  END $net"
    puts $lef "END top_ir_sink_$net\n"
  }
  puts $lef "END LIBRARY"
  close $lef
  read_lef -library $out_dir/top_ir_sinks.lef
  foreach net $nets {
    set sink_master($net) [[ord::get_db] findMaster top_ir_sink_$net]
    if {$sink_master($net) eq "NULL"} {
      fail "no sink master for $net"
    }
  }
}

set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sched_tile"} {
    continue
  }
  set shapes {}
  foreach net $nets {
    set count 0
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach geometry [$mpin getGeometry] {
        incr count
      }
    }
    lappend shapes "$count $net"
  }
  if {$tile_sinks eq "instance"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tile_mw * 1e-3}]
    puts "top_ir: tile [$inst getName] $tile_mw mW over [join $shapes { and }] pin shapes"
  } else {
    set spread {}
    foreach net $nets {
      set vias [tile_vias $net [$inst getBBox]]
      if {[llength $vias] == 0} {
        fail "[$inst getName] has no M6 to M7 via of $net"
      }
      set index 0
      foreach via $vias {
        lassign $via x y
        set sink [odb::dbInst_create $block $sink_master($net) top_ir_sink_[$inst getName]_${net}_$index]
        $sink setLocation [expr {$x - $half}] [expr {$y - $half}]
        $sink setPlacementStatus FIRM
        [$sink findITerm $net] connect [$block findNet $net]
        set_pdnsim_inst_power -inst [$sink getName] -power [expr {$tile_mw * 1e-3 / [llength $vias]}]
        incr index
      }
      lappend spread "[llength $vias] $net"
    }
    puts "top_ir: tile [$inst getName] $tile_mw mW spread over [join $spread { and }] M6 to M7 vias"
  }
  incr tiles
}
if {$tiles != 8} {
  fail "$tiles tiles found, 8 expected"
}

# A cell whose supply pin reaches no strap stops the analysis (PSM-0069).
# Such cells are listed, their pin is taken off the net in this session
# only, and the rail is solved again without their current. Any other open
# shape stops the run.
proc open_instances {net} {
  set report $::out_dir/$net.error.rpt
  if {![file readable $report]} {
    fail "the analysis of $net stopped without an error report"
  }
  set instances {}
  set shapes {}
  set kind ""
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
      continue
    }
    if {$kind eq "Unconnected instance" && [regexp {^\s*srcs: inst:(\S+)$} $line -> name]} {
      lappend instances $name
    } elseif {$kind eq "Unconnected shape" && [regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend shapes [list $x0 $y0 $x1 $y1]
    } elseif {$kind ni {"Unconnected instance" "Unconnected shape"} && $kind ne ""} {
      fail "$net: $kind in $report"
    }
  }
  close $stream
  if {[llength $instances] == 0} {
    fail "$net has open shapes but no open cell, see $report"
  }
  # Every open shape must be a pin of an open cell
  set boxes {}
  foreach name $instances {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      fail "$net: no instance $name"
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
      [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
  }
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    set covered 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 < $bx1 && $bx0 < $x1 && $y0 <= $by1 && $by0 <= $y1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      fail "$net: open shape ($x0, $y0) - ($x1, $y1) belongs to no open cell"
    }
  }
  return $instances
}

foreach net $nets {
  puts "top_ir: rail $net"
  set analyze [list analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc \
    -voltage_file $out_dir/$net.voltage.csv -error_file $out_dir/$net.error.rpt]
  file delete -force $out_dir/$net.error.rpt
  if {[catch $analyze message]} {
    if {![string match *PSM-0069* $message]} {
      fail "the analysis of $net stopped: $message"
    }
    set open [open_instances $net]
    # Their power is read while their pins are still on the net, since STA
    # gives a cell with an open supply pin none
    set stream [open $out_dir/$net.open.txt w]
    set cells {}
    foreach name $open {
      puts $stream $name
      lappend cells [get_cells [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
    }
    close $stream
    report_power -digits 4 -instances $cells > $out_dir/$net.open.power.txt
    foreach name $open {
      [[$block findInst $name] findITerm $net] disconnect
    }
    puts "top_ir: open $net pins [llength $open] cells, listed in $net.open.txt, left out of the $net analysis"
    psm::clear_solvers
    file delete -force $out_dir/$net.error.rpt
    if {[catch $analyze message]} {
      fail "the analysis of $net stopped again: $message"
    }
  }
  gui::set_heatmap IRDrop Net $net
  gui::set_heatmap IRDrop GridX 1
  gui::set_heatmap IRDrop GridY 1
  foreach layer $map_layers {
    gui::set_heatmap IRDrop Layer $layer
    gui::set_heatmap IRDrop rebuild
    gui::dump_heatmap IRDrop $out_dir/${net}_$layer.map.csv
  }
  puts "top_ir: maps $net [join $map_layers { }]"
}

puts "top_ir: done"
