# ==============================================================================
# synth.tcl : Yosys synthesis at the slow corner
# ==============================================================================

yosys -import
source flow/setup.tcl
source flow/$block/synth.tcl

set synth_libs [cell_libs slow $synth_vts]
set dff_lib    [lsearch -inline -glob $synth_libs *SEQ*]
set dont_use   [concat {*}[lmap cell $dont_use_synth { list -dont_use $cell }]]
set liberty    [concat {*}[lmap lib $synth_libs { list -liberty $lib }]]

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

# Macros and the RVT clock gate of the wrapper are black boxes from their Liberty
foreach lib [concat [macro_libs] [cell_libs slow R] $synth_libs] {
    read_liberty -lib -overwrite $lib
}

if {![llength $rtl_files]} { error "no RTL in $rtl_dir" }
read_slang --top $design_top -G SLOTS=$slots {*}$rtl_files
hierarchy -check -top $design_top

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

# Adders map to Kogge-Stone carry trees, never to the kit's full-adder cells
synth -top $design_top -flatten -noabc -extra-map +/choices/kogge-stone.v
yosys rename -wire
opt -purge

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

# Flops map to DFFHQN, whose SDFH twin has the same QN output
dfflibmap -liberty $dff_lib {*}$dont_use
opt
setundef -zero

set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load"
close $channel
abc -script $abc_script -D $clock_period -constr $constraints {*}$liberty {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# ------------------------------------------------------------------------------
# Check and write
# ------------------------------------------------------------------------------

check -assert -mapped
set all_libs [concat $synth_libs [macro_libs] [cell_libs slow R]]
tee -o $build_dir/reports/1_synth_stat.txt stat {*}[concat {*}[lmap lib $all_libs { list -liberty $lib }]]
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.tmp
file rename -force $build_dir/1_synth.v.tmp $build_dir/1_synth.v
