# ==============================================================================
# timing_model.tcl : Liberty models of a routed block from its own timing
# ==============================================================================
#
# Run by sta from views.mk on the view files: the block's netlist, one
# corner's SPEF, the functional SDC and the abstract LEF, whose outline gives
# the model's area. Each corner has a session of its own, because with
# several corners loaded the fast model takes the slow corner's
# clock-to-output. The constraints leave out set_driving_cell, whose clock
# port driver would count into every arc.
#
# write_timing_model gives the model's pins and arcs. It times them without
# the derates and with one clock-to-output table for early and late alike, so
# every value of every arc is replaced by the block's own time at the pin,
# measured in this session under the functional constraints with their
# derates:
#
#   setup and hold       the margin that the data needs at the pin before and
#                        after the clock edge at the clock pin, without clock
#                        uncertainty, which the top adds to the model's check,
#                        at each transition of the data and the clock pins
#   reset setup          the arrival at the pin plus the capturing register's
#                        setup, so that the reset's max-delay bound, which
#                        ignores clock latency, reads the block's own bound
#   clock-to-output      the arrival at the pin from the clock edge at the
#                        clock pin, and its transition there, at each
#                        transition of the clock pin and each load
#   clock-tree path      the least early and greatest late arrival at the
#                        clock's register pins
#
# The min library holds the early clock-to-output, the max library the late;
# both hold the same checks. The derates are in every value, so a top applies
# none to the block. Output pins carry no capacitance, because each table is
# indexed by the load outside the block and OpenSTA adds a driver pin's
# capacitance to the load it looks up.
#
# Each load is set on every output and the SPEF read again before it is
# timed: a load set after the SPEF is read drops the output net's wire from
# the timing. The clock-to-output tables take twelve loads over the span of
# write_timing_model's seven: with its seven, interpolation at 40 fF read up
# to 2.1 ps off the block, with these twelve 1.4 ps.
set model_loads {2.88 5.76 8.64 11.52 17.28 23.04 34.56 46.08 69.12 92.16 138.24 184.32}
#
# Every arc is measured at four transitions at the pins, in ps: the data pins'
# for setup and hold, the clock pins' for every arc, so that a top's own edges
# find the block's times. The clock-tree paths are taken at a zero transition.
set model_slews {0 20 60 180}

source flow/setup.tcl
suppress_msg 1212

set view_dir $::env(VIEW_DIR)
set tag      $::env(VIEW_CORNER)
if {$tag ni {ss tt ff}} { error "timing model: unknown corner $tag" }
set corner   [lindex [dict keys [dict filter $corner_tag value [string toupper $tag]]] 0]
set spef     $view_dir/${block}_$tag.spef
foreach file [list $view_dir/$block.v $view_dir/$block.lef $view_dir/${block}_func.sdc $spef] {
    if {![file readable $file]} { error "timing model: $file is missing" }
}

# ------------------------------------------------------------------------------
# Constraints of the measurement
# ------------------------------------------------------------------------------

# The functional SDC of the views, with every input arriving at its clock's
# edge at the pin, no clock uncertainty, no driving cell and budgets counted
# from the clock pin
proc model_measurement_sdc {source target} {
    set in [open $source]
    set lines {}
    set delays 0
    set uncertainties 0
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*(set_driving_cell|current_design)\s} $line]} continue
        regsub {\s+-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line {} line
        if {[regsub {^(\s*set_input_delay\s+)[-0-9.eE]+(\s)} $line {\10.0000\2} line]} { incr delays }
        if {[regsub {^(\s*set_clock_uncertainty\s+(?:-setup\s+|-hold\s+)?)[-0-9.eE]+(\s)} $line {\10.0000\2} line]} {
            incr uncertainties
        }
        lappend lines $line
    }
    close $in
    if {!$delays || !$uncertainties} { error "timing model: $source has no input delay or no clock uncertainty to reset" }
    set out [open $target w]
    puts $out [join $lines \n]
    close $out
}

# ------------------------------------------------------------------------------
# Arcs of the written model
# ------------------------------------------------------------------------------

# Each table of the model as {pin related type table index}, in file order
proc model_tables {file} {
    set in [open $file]
    set tables {}
    set pin ""; set related ""; set type ""; set table ""; set index {}
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*(?:pin|bus)\("?([^"\)]+)"?\)\s*\{} $line -> name]} {
            set pin $name; set related ""; set type ""
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set related ""; set type ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
            set related $name
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name]} {
            set type $name
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(\w+\)\s*\{} $line -> name]} {
            set table $name; set index {}
        } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> values]} {
            set index [lmap value [split $values ,] { string trim $value }]
        } elseif {[regexp {^\s*values\(} $line]} {
            if {$table eq "" || $type eq ""} { error "timing model: $file: values outside a timing table of pin $pin" }
            lappend tables [list $pin $related $type $table $index]
            set table ""
        }
    }
    close $in
    return $tables
}

# ------------------------------------------------------------------------------
# Times at the pin
# ------------------------------------------------------------------------------

proc model_ps {seconds} { sta::time_sta_ui $seconds }

# A pin property in ps; an infinite one means no path
proc model_property {port property} {
    set value [get_property $port $property]
    if {![string is double -strict $value] || abs($value) > 1e20} { return "" }
    return $value
}

proc model_edge {table} { expr {[string match *rise* $table] ? "rise" : "fall"} }

# Setup and hold of an input with one clock and clock checks only: the data
# arrives at the clock's edge at the pin, so the slack at the pin is the
# required time there, and every capture is one period later
proc model_check_from_slack {port clock type table} {
    set edge [model_edge $table]
    if {$type eq "setup_rising"} {
        set slack [model_property $port slack_max_$edge]
        if {$slack eq ""} { return "" }
        return [expr {[model_ps [[get_clocks $clock] period]] - $slack}]
    }
    set slack [model_property $port slack_min_$edge]
    if {$slack eq ""} { return "" }
    return [expr {-$slack}]
}

# Setup and hold of an input path by path, for a reset or an input that more
# than one clock captures. A max-delay path gives its arrival plus the
# capturing register's setup, the rest as above.
proc model_check_from_paths {port clock type table} {
    set edge [model_edge $table]
    set delay [expr {$type eq "setup_rising" ? "max" : "min"}]
    set ends [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $delay \
                  -group_path_count 1000 -endpoint_path_count 1]
    set values {}
    foreach end $ends {
        if {$delay eq "max" && [$end is_path_delay]} {
            lappend values [model_ps [expr {[$end data_arrival_time] + [$end margin]}]]
        } elseif {[$end is_check]} {
            set slack [model_ps [$end slack]]
            if {$delay eq "max"} {
                lappend values [expr {[model_ps [[get_clocks $clock] period]] - $slack}]
            } else {
                lappend values [expr {-$slack}]
            }
        }
    }
    if {![llength $values]} { return "" }
    return [tcl::mathfunc::max {*}$values]
}

# Clock-to-output and transition at the pin under the loads set
proc model_output {port clock table delay} {
    set edge [model_edge $table]
    if {[string match *transition $table]} { return [model_property $port slew_${delay}_$edge] }
    set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $delay \
                  -group_path_count 1 -endpoint_path_count 1]
    set values {}
    foreach end $ends {
        if {[$end is_output_delay]} { lappend values [model_ps [$end data_arrival_time]] }
    }
    if {![llength $values]} { return "" }
    return [expr {$delay eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

# Least early and greatest late arrival at the register clock pins of a
# clock, from its edge at the clock pin
proc model_clock_tree {clock type table} {
    set edge [model_edge $table]
    set delay [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
    set edge_time [model_ps [lindex [[get_clocks $clock] waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
    set values {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set value [model_property $pin arrival_${delay}_$edge]
        if {$value ne ""} { lappend values [expr {$value - $edge_time}] }
    }
    if {![llength $values]} { return "" }
    return [expr {$delay eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

# ------------------------------------------------------------------------------
# Measurement of every table
# ------------------------------------------------------------------------------

# Transition at a pin: every data input or every clock pin
proc model_transition {ports transition} {
    if {[llength $ports]} { set_input_transition $transition $ports }
}

# Returns a dict from {pin related type table} to {min rows max rows}: a
# check's rows run over the data pins' transition and its columns over the
# clock pins'; a clock-to-output table's rows over the clock pins' transition
# and its columns over the loads; a clock-tree path is one value, at a zero
# transition on the clock pin
proc model_measure {tables} {
    set slews $::model_slews
    set loads $::model_loads
    set clock_names [lmap clock [all_clocks] { get_name $clock }]
    set clock_ports [get_ports $clock_names]
    set data_ports {}
    foreach port [get_ports -quiet * -filter "direction == input"] {
        if {[get_full_name $port] ni $clock_names} { lappend data_ports $port }
    }

    # Inputs that need path by path timing
    set clocks_of {}
    set types_of {}
    foreach item $tables {
        lassign $item pin related type
        if {$type in {setup_rising hold_rising}} {
            dict lappend clocks_of $pin $related
            dict lappend types_of $pin $type
        }
    }
    set by_path {}
    dict for {pin clocks} $clocks_of {
        if {[llength [lsort -unique $clocks]] > 1 || "hold_rising" ni [dict get $types_of $pin]} { lappend by_path $pin }
    }

    # Every arc type is one the model can hold
    set outputs {}
    foreach item $tables {
        lassign $item pin related type table index
        switch -- $type {
            setup_rising - hold_rising - min_clock_tree_path - max_clock_tree_path {}
            rising_edge { if {![llength $index]} { error "timing model: table $table of $pin has no load index" } }
            default { error "timing model: arc type $type of $pin is not handled" }
        }
    }

    # Clock-tree paths, at a zero transition on the clock pins
    model_transition $data_ports 0
    model_transition $clock_ports 0
    set values {}
    foreach item $tables {
        lassign $item pin related type table
        if {$type ni {min_clock_tree_path max_clock_tree_path}} continue
        # Each clock is named after its port, as the functional SDC creates it
        if {$pin ni $clock_names} { error "timing model: no clock named after clock pin $pin" }
        set value [model_clock_tree $pin $type $table]
        if {$value eq ""} { error "timing model: no register clock pin of $pin" }
        dict set values [list $pin $related $type $table] [list min $value max $value]
    }

    # Setup and hold, one pair of transitions at a time
    foreach data_slew $slews {
        model_transition $data_ports $data_slew
        foreach clock_slew $slews {
            model_transition $clock_ports $clock_slew
            foreach item $tables {
                lassign $item pin related type table
                if {$type ni {setup_rising hold_rising}} continue
                set port [get_ports $pin]
                if {$pin in $by_path} {
                    set value [model_check_from_paths $port $related $type $table]
                } else {
                    set value [model_check_from_slack $port $related $type $table]
                }
                if {$value eq ""} { error "timing model: no $type path from $pin to $related" }
                lappend checks([list $pin $related $type $table]) $data_slew $value
            }
        }
    }
    foreach key [array names checks] {
        set rows [lmap data_slew $slews {
            set row {}
            foreach {slew value} $checks($key) { if {$slew == $data_slew} { lappend row $value } }
            set row
        }]
        dict set values $key [list min $rows max $rows]
    }

    # Clock-to-output, one load at a time on every output and one transition at
    # a time on the clock pins
    model_transition $data_ports 0
    foreach load $loads {
        set_load -pin_load $load [all_outputs]
        read_spef $::spef
        foreach clock_slew $slews {
            model_transition $clock_ports $clock_slew
            foreach item $tables {
                lassign $item pin related type table
                if {$type ne "rising_edge"} continue
                set key [list $pin $related $type $table]
                foreach delay {min max} {
                    set value [model_output [get_ports $pin] $related $table $delay]
                    if {$value eq ""} { error "timing model: no $delay path from $related to $pin ($table)" }
                    dict set measured $key $delay $clock_slew $load $value
                }
            }
        }
    }
    if {[info exists measured]} {
        dict for {key by_delay} $measured {
            set entry {}
            foreach delay {min max} {
                dict set entry $delay [lmap clock_slew $slews {
                    lmap load $loads { dict get $by_delay $delay $clock_slew $load }
                }]
            }
            dict set values $key $entry
        }
    }
    return $values
}

# ------------------------------------------------------------------------------
# Library of one kind
# ------------------------------------------------------------------------------

proc model_numbers {values} { join [lmap value $values { format %.5f $value }] {, } }

# The templates of the measured tables
proc model_templates {indent} {
    set slews [model_numbers $::model_slews]
    set loads [model_numbers $::model_loads]
    return [list \
        "${indent}lu_table_template(model_check) \{" \
        "${indent}  variable_1 : constrained_pin_transition;" \
        "${indent}  variable_2 : related_pin_transition;" \
        "${indent}  index_1(\"$slews\");" \
        "${indent}  index_2(\"$slews\");" \
        "${indent}\}" \
        "${indent}lu_table_template(model_delay) \{" \
        "${indent}  variable_1 : input_net_transition;" \
        "${indent}  variable_2 : total_output_net_capacitance;" \
        "${indent}  index_1(\"$slews\");" \
        "${indent}  index_2(\"$loads\");" \
        "${indent}\}"]
}

# One measured table, in the place of the written one
proc model_table {indent table template rows} {
    set index_2 [expr {$template eq "model_check" ? $::model_slews : $::model_loads}]
    set lines [list "${indent}$table\($template\) \{" \
                   "${indent}  index_1(\"[model_numbers $::model_slews]\");" \
                   "${indent}  index_2(\"[model_numbers $index_2]\");"]
    set strings [lmap row $rows { format {"%s"} [model_numbers $row] }]
    lappend lines "${indent}  values([join $strings ", \\\n${indent}         "]);" "${indent}\}"
    return $lines
}

# The written model with every table replaced by the measured one of the min
# or max kind, its templates by the measured tables', its library renamed, its
# area the block's outline and its output pins without capacitance
proc model_write {skeleton target library kind values area} {
    set in [open $skeleton]
    set out [open $target w]
    set pin ""; set related ""; set type ""; set table ""; set direction ""
    set skip ""
    set replaced 0
    foreach line [split [read $in] \n] {
        # The rest of a group that was replaced, up to its closing brace
        if {$skip ne ""} {
            if {[regexp {^\s*\}\s*$} $line]} { set skip "" }
            continue
        }
        if {[regexp {^(\s*)library\s*\(\s*[^\)]+\)(.*)$} $line -> indent rest]} {
            set line "${indent}library ($library)$rest"
        } elseif {[regexp {^(\s*)lu_table_template\(} $line -> indent]} {
            # write_timing_model gives an output pin of a strong driver a
            # template of its own (the 1 GHz grade's desc_valid); every table
            # is replaced by a measured one on the model's templates, so the
            # skeleton's templates are all dropped and the model's written once
            if {[info exists templates_written]} { set skip template; continue }
            set templates_written 1
            puts $out [join [model_templates $indent] \n]
            set skip template
            continue
        } elseif {[regexp {^(\s*)area\s*:} $line -> indent]} {
            set line [format "%sarea : %.3f ;" $indent $area]
        } elseif {[regexp {^\s*bus\(} $line]} {
            set pin ""; set direction ""
        } elseif {[regexp {^\s*pin\("?([^"\)]+)"?\)\s*\{} $line -> name]} {
            set pin $name; set direction ""; set related ""; set type ""
        } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> name]} {
            set direction $name
        } elseif {$pin ne "" && $direction eq "output" && [regexp {^(\s*)capacitance\s*:} $line -> indent]} {
            set line "${indent}capacitance : 0.0000;"
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set related ""; set type ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
            set related $name
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name]} {
            set type $name
        } elseif {[regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(\w+\)\s*\{} $line -> indent name]} {
            set key [list $pin $related $type $name]
            if {![dict exists $values $key]} { error "timing model: no measured values for $key" }
            set measured [dict get $values $key $kind]
            if {$type in {min_clock_tree_path max_clock_tree_path}} {
                puts $out $line
                puts $out "${indent}  values(\"[format %.5f $measured]\");"
                puts $out "${indent}\}"
            } else {
                set template [expr {$type eq "rising_edge" ? "model_delay" : "model_check"}]
                puts $out [join [model_table $indent $name $template $measured] \n]
            }
            incr replaced
            set skip table
            continue
        }
        puts $out $line
    }
    close $in
    close $out
    if {$skip ne ""} { error "timing model: $skeleton ends inside a group" }
    if {$replaced != [dict size $values]} { error "timing model: $replaced tables written for [dict size $values] measured" }
}

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

# Every warning stops the session, so that no object of the constraints is
# silently missing and every net is annotated
proc strict {label command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} result]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} { error $result }
    if {[regexp {Warning[^\n]*} $log line]} { error "timing model: $label: $line" }
}

foreach lib [concat [cell_libs $corner $place_vts] [macro_libs]] { read_liberty $lib }
read_verilog $view_dir/$block.v
strict "netlist" { link_design $design_top }
strict "parasitics" { read_spef $spef }
set model_sdc $view_dir/logs/model_func_$tag.sdc
model_measurement_sdc $view_dir/${block}_func.sdc $model_sdc
strict "constraints" { read_sdc $model_sdc }

# The outline of the abstract
set lef [open $view_dir/$block.lef]
set size [regexp -inline {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} [read $lef]]
close $lef
if {[llength $size] != 3} { error "timing model: no SIZE in $view_dir/$block.lef" }
set area [expr {[lindex $size 1] * [lindex $size 2]}]

set written $view_dir/logs/model_written_$tag.lib
write_timing_model -library_name ${block}_$tag -cell_name $design_top $written
set values [model_measure [model_tables $written]]

foreach kind {min max} {
    model_write $written $view_dir/${block}_${tag}_$kind.lib.tmp ${block}_${tag}_$kind $kind $values $area
}
foreach kind {min max} {
    file rename -force $view_dir/${block}_${tag}_$kind.lib.tmp $view_dir/${block}_${tag}_$kind.lib
}
puts "timing model: [dict size $values] tables of ${block}_${tag}_min.lib and ${block}_${tag}_max.lib"
