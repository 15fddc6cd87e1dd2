# ==============================================================================
# copy.tcl : one copy of orc_cache with macro pins and flops as ports
# ==============================================================================

set copy_name $::env(PROOF_COPY)
set out_dir   $::env(PROOF_OUT)
set sources   {}

# ------------------------------------------------------------------------------
# Sources, with the mutation applied to a copy of its file
# ------------------------------------------------------------------------------

proc read_edit {path} {
  set edit [dict create]
  set handle [open $path r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(file|from|to): (.*)$} $line -> key value]} {
      dict set edit $key $value
    }
  }
  close $handle
  foreach key {file from to} {
    if {![dict exists $edit $key]} {
      error "edit $path has no '$key:' line"
    }
  }
  return $edit
}

set edit_file [expr {[info exists ::env(PROOF_EDIT)] ? $::env(PROOF_EDIT) : ""}]
if {$edit_file ne ""} {
  set edit [read_edit $edit_file]
  file mkdir $out_dir/rtl_$copy_name
}

foreach source $::env(PROOF_RTL) {
  if {$edit_file ne "" && [file tail $source] eq [file tail [dict get $edit file]]} {
    set handle [open $source r]
    set text [read $handle]
    close $handle
    set from [dict get $edit from]
    set first [string first $from $text]
    if {$first < 0 || [string first $from $text [expr {$first + 1}]] >= 0} {
      error "edit of $source does not match exactly once"
    }
    set text [string replace $text $first [expr {$first + [string length $from] - 1}] [dict get $edit to]]
    set source $out_dir/rtl_$copy_name/[file tail $source]
    set handle [open $source w]
    puts -nonewline $handle $text
    close $handle
  }
  lappend sources $source
}

# ------------------------------------------------------------------------------
# Flat copy
# ------------------------------------------------------------------------------

yosys read_verilog $::env(PROOF_CELLS)
yosys read_slang {*}$sources --top orc_cache
yosys hierarchy -top orc_cache
yosys proc
yosys flatten
yosys opt_clean

# Macro pins become ports and clock gates become enables. Each flop then becomes
# an input for its value and an output for its next value, so that the harness
# holds one register for the flops that both copies must agree on.
yosys tee -q -o $out_dir/ports_$copy_name.txt select -list x:*
yosys expose -evert t:fakeram* t:fakereg*
yosys formalff -declockgate
yosys dffunmap
yosys opt_clean
yosys select -assert-none t:\$dlatch
yosys write_json $out_dir/flops_$copy_name.json
yosys expose -evert-dff
yosys opt_clean

yosys rename orc_cache orc_$copy_name
yosys write_rtlil $out_dir/copy_$copy_name.il
yosys write_json $out_dir/copy_$copy_name.json
