# ============================================================================
# top_cts.tcl : top clock trees against the tiles, repair at SS
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads

read_db $build_dir/4_0_tile_grid.odb

set session_corners SS
read_timing_libraries SS

# The tile views are the top's copies, which carry the tile's insertion delay
# on the clock pin for the tree builder
read_block_libraries SS

set ::SIGNOFF_MODE impl
foreach sdc $sdc_files {
  read_sdc $sdc
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $repair_dont_use

# ----------------------------------------------------------------------------
# Gates of the distribution register's copies
# ----------------------------------------------------------------------------

source $flow_dir/top_copy_gates.tcl

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Dummy loads are left out, because the tree builder finds no master for
# the inverter it picks from the multi-corner libraries (CTS-0118).
clock_tree_synthesis \
  -root_buf $cts_buffer \
  -buf_list $cts_buffer \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

estimate_parasitics -placement
detailed_placement

# ----------------------------------------------------------------------------
# Tile clock pins
# ----------------------------------------------------------------------------

# The builder drives two tiles of a column from one buffer in the channel
# between them, so the lower tile's pin on its south edge is reached round
# the tile, with slews up to 344 ps at SS (run top-r17). Each pin gets a
# buffer of its own, placed just below it and legalized there.
set pin_buffer         BUFx16f_ASAP7_75t_SL
set pin_buffer_library [get_name [get_property [lindex [get_lib_cells $pin_buffer] 0] library]]
set block              [ord::get_db_block]
set pin_drivers        {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  insert_buffer -buffer_cell $pin_buffer_library/$pin_buffer -load_pins [get_pins $name/clk] \
    -buffer_name ${name}_clk_pin -net_name ${name}_clk_pin

  set clock_iterm [$inst findITerm clk]
  set driver NULL
  foreach iterm [[$clock_iterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] getName] ne $pin_buffer} {
    error "no $pin_buffer drives $name/clk"
  }
  lassign [$clock_iterm getAvgXY] found pin_x pin_y
  $driver setLocation [expr {$pin_x - [ord::microns_to_dbu 2.0]}] [expr {$pin_y - [ord::microns_to_dbu 4.0]}]
  $driver setPlacementStatus PLACED
  lappend pin_drivers $driver
}
detailed_placement

foreach driver $pin_drivers {
  lassign [$driver getLocation] x y
  puts [format "tile clock pin buffer %s at (%.3f, %.3f) um" [$driver getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ----------------------------------------------------------------------------
# axi_clk against clk
# ----------------------------------------------------------------------------

# Mean arrival at the registers of one clock, in ps, as the port budgets
# count it. Clock nets get parasitics only while their clock is propagated.
proc register_arrival {clock_name} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrival [mean_clock_arrival $clock_name]
  unset_propagated_clock [all_clocks]
  unset ::clock_tree_built
  return $arrival
}

# The axi_clk tree is small and arrives early, while paths between the two
# clocks are timed in one clk period. Buffers at the axi_clk port bring its
# registers to the mean arrival of the clk registers, legalized before each
# measurement.
set clk_arrival [register_arrival clk]
set axi_arrival [register_arrival axi_clk]
puts [format "register arrival before balance: clk %.1f ps, axi_clk %.1f ps" $clk_arrival $axi_arrival]

set balance_cell    BUFx4_ASAP7_75t_L
set balance_library [get_name [get_property [lindex [get_lib_cells $balance_cell] 0] library]]
set axi_port [[ord::get_db_block] findBTerm axi_clk]
set balance_count 0

proc add_balance_buffers {count} {
  for {set index 0} {$index < $count} {incr index} {
    set root_loads {}
    foreach iterm [[$::axi_port getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend root_loads [get_pins [$iterm getName]]
      }
    }
    insert_buffer -buffer_cell $::balance_library/$::balance_cell -load_pins $root_loads \
      -buffer_name axi_clk_balance_$::balance_count -net_name axi_clk_balance_net_$::balance_count
    incr ::balance_count
  }
  detailed_placement
  return [register_arrival axi_clk]
}

# The chain grows in steps of at most eight buffers, each sized by the mean
# delay that the buffers so far have added
set start_arrival $axi_arrival
while {$clk_arrival - $axi_arrival > 15.0 && $balance_count < 60} {
  if {$balance_count == 0} {
    set count 1
  } else {
    set step [expr {max(5.0, ($axi_arrival - $start_arrival) / $balance_count)}]
    set count [expr {max(1, min(8, int(($clk_arrival - $axi_arrival) / $step / 2.0)))}]
  }
  set axi_arrival [add_balance_buffers $count]
}
puts [format "register arrival after %d balance buffers: clk %.1f ps, axi_clk %.1f ps" \
  $balance_count $clk_arrival $axi_arrival]

# ----------------------------------------------------------------------------
# Clock offsets of the copies
# ----------------------------------------------------------------------------

# The broadcast and distribution copies take their inputs from the steering
# and wakeup logic, the deepest of the top, and drive only tile pins, which
# they reach with time to spare. The tree clocked the west column's
# broadcast copy about 80 ps before the steering registers (top-r21, -123.7
# ps after the tree, with +69.6 ps or more on its paths to the tiles). So a
# copy flop whose input fails gets one clock buffer more at a time, as long
# as its output paths keep the margin below. On top-r21's tree 85 buffers
# took the worst copy input from -123.7 to -95.2 ps. Repair below runs on
# ideal clocks and does not see these offsets.
set offset_cell    BUFx4_ASAP7_75t_L
set offset_library [get_name [get_property [lindex [get_lib_cells $offset_cell] 0] library]]
set offset_margin  65.0
set offset_levels  8
set offset_count   0

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set copy_flops [concat [get_cells -hierarchical u_broadcast.g_copy*_DFF_*] \
  [get_cells -hierarchical u_wake_dist.g_copy*_DFF_*]]
if {[llength $copy_flops] == 0} {
  error "copy offsets: no copy flop found"
}
for {set level 1} {$level <= $offset_levels} {incr level} {
  set by_net [dict create]
  foreach flop $copy_flops {
    set data_pin   [get_pins -of_objects $flop -filter "name == D"]
    set output_pin [get_pins -of_objects $flop -filter "direction == output"]
    if {[llength $data_pin] != 1 || [llength $output_pin] != 1} {
      error "copy offsets: [get_full_name $flop] has no single data input and output"
    }
    if {[get_property $data_pin slack_max] >= 0.0 || [get_property $output_pin slack_max] < $offset_margin} {
      continue
    }
    set clock_pin [get_pins -of_objects $flop -filter "name == CLK"]
    dict lappend by_net [get_name [get_nets -of_objects $clock_pin]] $clock_pin
  }
  if {[dict size $by_net] == 0} {
    break
  }
  set flops_moved 0
  dict for {net pins} $by_net {
    insert_buffer -buffer_cell $offset_library/$offset_cell -load_pins $pins \
      -buffer_name copy_offset_$offset_count -net_name copy_offset_net_$offset_count
    incr offset_count
    incr flops_moved [llength $pins]
  }
  estimate_parasitics -placement
  puts "copy offset level $level: $flops_moved flops behind [dict size $by_net] buffers"
}
unset_propagated_clock [all_clocks]
unset ::clock_tree_built
detailed_placement
puts "copy offsets: $offset_count buffers"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Port delays now count from the tree's mean arrival
source $flow_dir/fixed_budgets.tcl

# fixed_budgets.tcl shifts every input delay by that arrival, also those of
# the reset ports, which the SDC hangs on the bare clock (sched_top.sdc,
# resets). They read about 280 ps short, and the bounded repair below spent
# all its passes on u_core_reset.stage1_n (top-r19), so they get the SDC's
# own delay back.
set_input_delay -clock clk     -max 0 [get_ports rst_n]
set_input_delay -clock axi_clk -max 0 [get_ports axi_rst_n]

# The SDC holds test_mode by case analysis in every mode, and repair left
# the constant net alone in every top run, so the port drove its 12 sinks
# (the reset gates' test bypass and the tiles' test_mode pins) across the
# die without a buffer, at up to 3.8 ns of slew against 0.32 ns (top-r21).
# The case is lifted for this repair alone; on top-r21's placement the same
# repair then gave the port net its buffers.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# Setup repair is bounded, because an unbounded repair after the tree
# stalled on the tile. With the reset ports mended it reaches every failing
# endpoint: on the tree of top-r19 it took the worst from -248.9 to -188.0 ps
# and the total from -35.6 to -12.9 ns in 2,400 iterations (about 35
# minutes, trial top-r19e), where four passes on the worst endpoint alone
# had gone to the reset synchronizer.
estimate_parasitics -placement
set setup_iterations [expr {[info exists ::env(CTS_SETUP_ITERATIONS)] ? $::env(CTS_SETUP_ITERATIONS) : 2000}]
repair_timing -setup -setup_margin $cts_setup_margin_ps -repair_tns 100 -max_iterations $setup_iterations -skip_last_gasp

# ----------------------------------------------------------------------------
# Legalize and save
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/4_1_cts.odb
