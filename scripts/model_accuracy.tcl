# ==============================================================================
# model_accuracy.tcl : Liberty models against the block at every port
# ==============================================================================
#
# Steps: block_CORNER and model_CORNER time one view at one corner and write
# every port's times at the pin; report compares them and fails when a model
# is optimistic by more than 2 ps or pessimistic by more than 30 ps anywhere.
# paths_block_CORNER and paths_model_CORNER write the path reports of the
# ports in ACCURACY_PORTS instead, for reading a difference side by side.

source flow/setup.tcl
suppress_msg 1212

set view_dir $::env(VIEW_DIR)
set step     $::env(ACCURACY_STEP)
set corners  {ss tt ff}
if {![regexp {^((paths_)?(block|model)_(ss|tt|ff)|report)$} $step]} { error "model accuracy: unknown step $step" }

# Loads on every output at which clock-to-output is compared, in fF: the
# constraints' own load, and one between the models' load points
set loads {10 40}

# Every time is compared twice: with a zero transition at every input and
# clock pin (drive "none"), and with the driving cell that the block's own
# constraints give every input and clock pin (drive "cell"). The limits hold
# for drive none, the reading that the integration notes give the top. Drive
# cell is reported beside it and held to no limit: the model's pins are lumped
# capacitances, so a driver's delay into them is not that into the block's
# wires, whatever the arcs hold.
set drives {none cell}
set limited_drives {none}

# Limits, in ps, of a model time against the block's
set optimism_limit  2.0
set pessimism_limit 30.0

proc publish {file lines} {
    set out [open $file.tmp w]
    foreach line $lines { puts $out $line }
    close $out
    file rename -force $file.tmp $file
}

# A command's messages are printed, and any warning among them stops the step
proc strict {label command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} result]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} { error $result }
    if {[regexp {Warning[^\n]*} $log line]} { error "model accuracy: $label: $line" }
}

proc ps {seconds} { sta::time_sta_ui $seconds }

# ------------------------------------------------------------------------------
# Times at the pin
# ------------------------------------------------------------------------------

# Each time goes into ::times under {port clock check edge load drive}: the worst
# over every path of that kind. Setup, hold and the reset bound belong to the
# edge at the input, clock-to-output to the edge at the output.
proc record {key value worst} {
    if {![dict exists $::times $key]} {
        dict set ::times $key $value
    } elseif {$worst eq "max"} {
        dict set ::times $key [expr {max([dict get $::times $key], $value)}]
    } else {
        dict set ::times $key [expr {min([dict get $::times $key], $value)}]
    }
}

# Input delay at the pin, from the clock edge at its own pin
proc launch_time {end} { ps [[[$end path] start_path] arrival] }

# Setup and hold are the margins that the data needs before and after the
# capturing clock's edge at its pin. The block has no multicycle path and no
# falling-edge register, so every setup check captures one period after the
# launch. A max-delay path (the resets) gives the latest arrival at the pin
# that meets its bound.
proc input_times {port} {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach delay {max min} {
            set ends [find_timing_paths -${edge}_from $port -path_delay $delay \
                          -group_path_count 1000 -endpoint_path_count 4]
            foreach end $ends {
                set clock [get_name [$end target_clk]]
                set launch [launch_time $end]
                set slack [ps [$end slack]]
                if {$delay eq "max" && [$end is_path_delay]} {
                    record [list $name $clock bound $edge - $::drive] [expr {$launch + $slack}] min
                } elseif {$delay eq "max" && ([$end is_check] || [$end is_gated_clock])} {
                    set period [ps [[$end target_clk] period]]
                    record [list $name $clock setup $edge - $::drive] [expr {$period - $launch - $slack}] max
                } elseif {$delay eq "min" && ([$end is_check] || [$end is_gated_clock])} {
                    record [list $name $clock hold $edge - $::drive] [expr {$launch - $slack}] max
                } else {
                    error "model accuracy: $name has a $delay path of a kind not compared, to [get_full_name [$end pin]]"
                }
            }
        }
    }
}

# Clock-to-output from each clock, at the load set
proc output_times {port load} {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
        foreach edge {rise fall} {
            foreach {delay check worst} {max late max min early min} {
                set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay \
                              -group_path_count 1 -endpoint_path_count 1]
                foreach end $ends {
                    if {![$end is_output_delay]} {
                        error "model accuracy: $name has a path of a kind not compared"
                    }
                    record [list $name [get_name $clock] $check $edge $load $::drive] [ps [$end data_arrival_time]] $worst
                }
            }
        }
    }
}

# ------------------------------------------------------------------------------
# One view at one corner
# ------------------------------------------------------------------------------

if {[regexp {^(paths_)?(block|model)_(ss|tt|ff)$} $step -> paths view tag]} {
    set corner [lindex [dict keys [dict filter $corner_tag value [string toupper $tag]]] 0]
    set netlist_file $view_dir/$block.v
    set spef_file $view_dir/${block}_$tag.spef
    foreach file [list $netlist_file $view_dir/${block}_func.sdc $spef_file] {
        if {![file readable $file]} {
            error "model accuracy: $file is missing; build the views first (make views-frozen or make views-eco)"
        }
    }
    foreach lib [concat [cell_libs $corner $place_vts] [macro_libs]] { read_liberty $lib }

    if {$view eq "block"} {
        read_verilog $netlist_file
        strict "netlist" { link_design $design_top }
        read_spef $spef_file
    }

    # The models of the views. A min and a max library are read as such, and
    # carry the derates in their values; a single library (release 1.0) is
    # read for both and derated like any cell.
    if {$view eq "model"} {
        set min_lib $view_dir/${block}_${tag}_min.lib
        set max_lib $view_dir/${block}_${tag}_max.lib
        set one_lib $view_dir/${block}_$tag.lib
        if {[file readable $min_lib] && [file readable $max_lib]} {
            set reading "min and max libraries, no derate on the block"
            read_liberty -max $max_lib
            read_liberty -min $min_lib
        } elseif {[file readable $one_lib]} {
            set reading "one library, derated like any cell"
            read_liberty $one_lib
        } else {
            error "model accuracy: no Liberty model of $tag in $view_dir"
        }
        puts "model accuracy: $reading"

        # Wrapper of the model, with the netlist's own ports
        set netlist [open $netlist_file]
        set names {}
        set declarations {}
        while {[gets $netlist line] >= 0} {
            if {[regexp {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> name]} {
                lappend names $name
                lappend declarations "    [string trim $line]"
            } elseif {[llength $names]} {
                break
            }
        }
        close $netlist
        if {![llength $names]} { error "model accuracy: no port declarations in $netlist_file" }
        set connections [lmap name $names { format ".%s(%s)" $name $name }]
        set wrapper $view_dir/logs/accuracy_$step.v
        publish $wrapper [concat \
            [list "module ${block}_model ([join $names {, }]);"] \
            $declarations \
            [list "    $design_top model ([join $connections {, }]);" "endmodule"]]
        read_verilog $wrapper
        strict "wrapper" { link_design ${block}_model }
    }

    # Functional constraints of the views, without the driving cell, which is
    # kept for the second pass. Budgets count from the clock pin in both views
    # because the model has no register that a reference pin could name. The
    # derates stay, so they act on the block's cells and on the single-library
    # model as on any cell at the top.
    set source [open $view_dir/${block}_func.sdc]
    set lines {}
    set drive_lines {}
    foreach line [split [read $source] \n] {
        if {[regexp {^\s*set_driving_cell\s} $line]} { lappend drive_lines $line; continue }
        if {[regexp {^\s*current_design\s} $line]} continue
        regsub {\s+-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line {} line
        lappend lines $line
    }
    close $source
    if {$view eq "model" && [string match "min and max*" $reading]} {
        lappend lines "" "# The models' values carry the block's derates" \
            "set_timing_derate -cell_delay -early 1.0 \[get_lib_cells {${block}_${tag}_max/$design_top ${block}_${tag}_min/$design_top}\]" \
            "set_timing_derate -cell_delay -late 1.0 \[get_lib_cells {${block}_${tag}_max/$design_top ${block}_${tag}_min/$design_top}\]"
    }
    publish $view_dir/logs/accuracy_$step.sdc $lines
    strict "constraints" { read_sdc $view_dir/logs/accuracy_$step.sdc }

    # Path reports of chosen ports: every check from an input, every path to
    # an output, latest and earliest
    if {$paths ne ""} {
        if {![info exists ::env(ACCURACY_PORTS)] || ![llength $::env(ACCURACY_PORTS)]} {
            error "model accuracy: name the ports to report in ACCURACY_PORTS"
        }
        set report $view_dir/logs/accuracy_$step.txt
        file delete $report
        foreach name $::env(ACCURACY_PORTS) {
            set port [get_ports -quiet $name]
            if {[llength $port] != 1} { error "model accuracy: no port $name" }
            set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
            foreach delay {max min} {
                report_checks $side $port -path_delay $delay -format full_clock_expanded \
                    -fields {slew cap input_pins} -digits 1 >> $report
            }
        }
        puts "model accuracy: path reports in $report"
        exit
    }

    set clock_ports [lmap clock [all_clocks] { get_name $clock }]
    set ::times {}
    set inputs  [get_ports -quiet * -filter "direction == input"]
    set outputs [get_ports -quiet * -filter "direction == output"]
    if {![llength $inputs] || ![llength $outputs]} { error "model accuracy: the $view has no ports" }
    if {[llength $drive_lines] != [llength $inputs]} {
        error "model accuracy: the constraints drive [llength $drive_lines] of [llength $inputs] inputs"
    }
    foreach ::drive $drives {
        if {$::drive eq "cell"} {
            set drive_file $view_dir/logs/accuracy_${step}_drive.sdc
            publish $drive_file $drive_lines
            strict "driving cells" { read_sdc $drive_file }
        }
        foreach port $inputs {
            if {[get_full_name $port] ni $clock_ports} { input_times $port }
        }
        foreach load $loads {
            set_load -pin_load $load $outputs
            # A load set after the SPEF is read drops the output nets' wires
            if {$view eq "block"} { read_spef $spef_file }
            foreach port $outputs { output_times $port $load }
        }
    }

    # Ports without a timed path are listed as such
    set timed [lsort -unique [lmap key [dict keys $::times] { lindex $key 0 }]]
    set results {}
    foreach port [concat $inputs $outputs] {
        set name [get_full_name $port]
        if {$name ni $timed && $name ni $clock_ports} { lappend results [list $name - none - - - -] }
    }
    dict for {key time} $::times { lappend results [concat $key [format %.3f $time]] }
    lappend results [list "#" $step [llength $inputs] [llength $outputs] [expr {$view eq "model" ? $reading : "netlist and SPEF"}] - - -]
    publish $view_dir/logs/accuracy_$step.txt $results
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

if {$step eq "report"} {
    set labels {
        setup "Input setup"
        hold  "Input hold"
        bound "Reset bound"
        late  "Clock-to-output, late"
        early "Clock-to-output, early"
    }
    # A model time is optimistic where the model asks less setup or hold,
    # gives a later reset bound, a shorter late or a longer early delay
    set optimistic_sign {setup -1 hold -1 bound 1 late -1 early 1}

    set times {}
    set readings {}
    foreach tag $corners {
        foreach view {block model} {
            set file $view_dir/logs/accuracy_${view}_$tag.txt
            if {![file readable $file]} { error "model accuracy: $file is missing; run the step ${view}_$tag first" }
            set source [open $file]
            set footer 0
            foreach line [split [string trim [read $source]] \n] {
                if {[lindex $line 0] eq "#"} {
                    set footer 1
                    dict set readings $tag $view [lindex $line 4]
                    continue
                }
                if {[llength $line] != 7} { error "model accuracy: $file: cannot read '$line'" }
                lassign $line port clock check edge load drive time
                if {$check eq "none"} { lappend untimed($tag,$view) $port; continue }
                if {![dict exists $labels $check] || $edge ni {rise fall} || $drive ni $drives || ![string is double -strict $time]} {
                    error "model accuracy: $file: cannot read '$line'"
                }
                dict set times $tag $view [list $port $clock $check $edge $load $drive] $time
            }
            close $source
            if {!$footer} { error "model accuracy: $file is incomplete" }
        }
    }

    set lines [list \
        "Liberty models against the block, views in $view_dir" \
        "Times at the pin in ps, from the clock edge at the clock's own pin" \
        "Functional constraints with derates and uncertainty; clock-to-output at [join $loads { and }] fF" \
        "Drive none: zero transition at every input and clock pin; drive cell: the constraints' driving cell on each" \
        "Fails where a model is optimistic by more than $optimism_limit ps or pessimistic by more than $pessimism_limit ps, with drive [join $limited_drives { and }]" \
        ""]
    foreach tag $corners {
        lappend lines "[string toupper $tag]: model read as [dict get $readings $tag model]"
    }
    lappend lines ""

    set failures {}
    set rows {}
    foreach tag $corners {
        set block_times [dict get $times $tag block]
        set model_times [dict get $times $tag model]
        set block_untimed [lsort [expr {[info exists untimed($tag,block)] ? $untimed($tag,block) : {}}]]
        set model_untimed [lsort [expr {[info exists untimed($tag,model)] ? $untimed($tag,model) : {}}]]
        if {$block_untimed ne $model_untimed} {
            lappend failures "[string toupper $tag] ports without a timed path differ: block {$block_untimed}, model {$model_untimed}"
        }
        dict set untimed_ports $tag $block_untimed
        foreach key [lsort -unique [concat [dict keys $block_times] [dict keys $model_times]]] {
            lassign $key port clock check edge load drive
            set where "[string toupper $tag] $port $clock [dict get $labels $check] $edge[expr {$load eq "-" ? "" : " at $load fF"}], drive $drive"
            if {![dict exists $block_times $key]} { lappend failures "$where: the model has an arc the block has not"; continue }
            if {![dict exists $model_times $key]} { lappend failures "$where: the block has a path the model has not"; continue }
            set block_time [dict get $block_times $key]
            set model_time [dict get $model_times $key]
            set difference [expr {$model_time - $block_time}]
            set optimism [expr {[dict get $optimistic_sign $check] * $difference}]
            lappend rows [format "%-4s %-18s %-8s %-23s %-5s %5s %-5s %9.1f %9.1f %+8.1f" \
                [string toupper $tag] $port $clock [dict get $labels $check] $edge $load $drive $block_time $model_time $difference]
            dict lappend spread $tag,$check,$load,$drive $difference
            dict lappend optimisms $tag,$check,$load,$drive $optimism
            if {$drive ni $limited_drives} {
                # Reported only, in the summary
            } elseif {$optimism > $optimism_limit} {
                lappend failures [format "%s: optimistic by %.1f ps (block %.1f, model %.1f)" $where $optimism $block_time $model_time]
            } elseif {-$optimism > $pessimism_limit} {
                lappend failures [format "%s: pessimistic by %.1f ps (block %.1f, model %.1f)" $where [expr {-$optimism}] $block_time $model_time]
            }
        }
    }

    lappend lines "Model - block, least to greatest, and the worst optimism (positive) or least pessimism (negative)" \
        [format "%-6s %-24s %5s %-5s %7s %-18s %9s" Corner Check Load Drive Checks "Model - block" Optimism]
    foreach drive $drives {
        foreach tag $corners {
            foreach check {setup hold bound late early} {
                foreach load [concat - $loads] {
                    if {![dict exists $spread $tag,$check,$load,$drive]} continue
                    set values [dict get $spread $tag,$check,$load,$drive]
                    lappend lines [format "%-6s %-24s %5s %-5s %7d %-18s %+9.1f" [string toupper $tag] [dict get $labels $check] \
                        $load $drive [llength $values] \
                        [format "%+.1f to %+.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]] \
                        [tcl::mathfunc::max {*}[dict get $optimisms $tag,$check,$load,$drive]]]
                }
            }
        }
    }
    lappend lines ""
    foreach tag $corners {
        set ports [dict get $untimed_ports $tag]
        lappend lines "[string toupper $tag] ports without a timed path ([llength $ports]): [join $ports { }]"
    }
    lappend lines "" "[llength $failures] failures" {*}$failures "" \
        [format "%-4s %-18s %-8s %-23s %-5s %5s %-5s %9s %9s %8s" Corner Port Clock Check Edge Load Drive Block Model "Model-block"] \
        {*}$rows
    publish $view_dir/model_accuracy.txt $lines

    set summary [lrange $lines 0 [expr {[lsearch -exact $lines "[llength $failures] failures"] - 1}]]
    puts [join $summary \n]
    if {[llength $failures]} {
        foreach failure [lrange $failures 0 59] { puts "model accuracy: FAIL $failure" }
        if {[llength $failures] > 60} { puts "model accuracy: ... [expr {[llength $failures] - 60}] more in $view_dir/model_accuracy.txt" }
        error "model accuracy: [llength $failures] checks out of limits; see $view_dir/model_accuracy.txt"
    }
    puts "model accuracy: every compared time within limits"
}
