# ============================================================================
# synth.tcl : Yosys synthesis for speed at SS
# ============================================================================

yosys -import
source [file join [file dirname [info script]] settings.tcl]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

set lvt_libraries [liberty_files SS L]
set icg_library   [liberty_files SS R SEQ]

foreach library [concat $lvt_libraries $icg_library] {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $library
}

# The top instantiates eight tiles, which are hardened on their own
foreach {module files} $blackbox_rtl {
  read_slang --top $module {*}$files
  blackbox $module
}

read_slang --top $level {*}$rtl_files
hierarchy -check -top $level

# The per-tile copies of the distribution register must survive the merge
# of equal registers, since each is placed beside its own tile.
yosys proc
setattr -set keep 1 w:*g_copy* %ci1 t:*dff* %i

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -flatten -top $level

# Register names stay readable for equivalence and scan
splitnets
renames -wire t:*DFF*
opt_clean -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty [lindex [liberty_files SS L SEQ] 0] {*}$dont_use_args
opt -purge

set abc_liberty_args {}
foreach library $lvt_libraries {
  lappend abc_liberty_args -liberty $library
}
abc -D $clock_period_ps {*}$abc_liberty_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# ----------------------------------------------------------------------------
# Netlist and reports
# ----------------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

tee -q -o $report_dir/synth_stat.txt stat {*}$abc_liberty_args -liberty [lindex $icg_library 0]
tee -q -o $report_dir/synth_check.txt check
