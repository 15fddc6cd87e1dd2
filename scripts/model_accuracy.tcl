# ==============================================================================
# model_accuracy.tcl : Liberty models against the block at its ports
# ==============================================================================

source flow/setup.tcl
suppress_msg 1212

set view_dir $::env(VIEW_DIR)
set step     $::env(ACCURACY_STEP)
set corners  {ss tt ff}
if {![regexp {^((block|model)_(ss|tt|ff)|report)$} $step]} { error "model accuracy: unknown step $step" }

# Ports compared, each with its clock
set inputs {
    hdr_valid       clk
    hdr_data[0]     clk
    post_valid      clk
    post_data[0]    clk
    post_data[100]  clk
    ctx_out_ready   clk
    ctx_in_valid    clk
    ctx_in_data[0]  clk
    apb_psel        apb_clk
    apb_pwdata[31]  apb_clk
}
set outputs {
    desc_valid      clk
    desc_data[0]    clk
    desc_data[125]  clk
    post_ready      clk
    ctx_out_valid   clk
    ctx_out_data[5] clk
    ctx_in_ready    clk
    apb_prdata[0]   apb_clk
    apb_pready      apb_clk
}
set resets {rst_n apb_rst_n}

# ------------------------------------------------------------------------------
# View files
# ------------------------------------------------------------------------------

set view_files [list $view_dir/$block.v $view_dir/${block}_func.sdc]
foreach tag $corners {
    lappend view_files $view_dir/${block}_$tag.lib $view_dir/${block}_$tag.spef
}
foreach file $view_files {
    if {![file readable $file]} {
        error "model accuracy: $file is missing; build the views first (make views-frozen or make views-eco)"
    }
}
file mkdir $view_dir/logs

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

# ------------------------------------------------------------------------------
# Times at the pin
# ------------------------------------------------------------------------------

proc ps {seconds} { sta::time_sta_ui $seconds }

proc port_of {name} {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} { error "model accuracy: no port $name in the $::view" }
    return $port
}

proc ends_of {name what args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    set kept {}
    foreach end $ends {
        if {[$end {*}$what]} { lappend kept $end }
    }
    if {![llength $kept]} { error "model accuracy: $name has no path of the kind measured in the $::view" }
    return $kept
}

# Input delay at the pin, from the clock edge at its own pin
proc launch_time {end} { ps [[[$end path] start_path] arrival] }

# Setup and hold are the margins that the data needs before and after the
# clock edge at the pin. Every input check is single-cycle on the input's own
# clock, so a setup check captures one period after the launch.
proc input_times {name clock} {
    set port [port_of $name]
    set period [ps [[get_clocks $clock] period]]
    set setup {}
    foreach end [ends_of $name is_check -from $port -to [get_clocks $clock] -path_delay max] {
        lappend setup [expr {$period - [launch_time $end] - [ps [$end slack]]}]
    }
    set hold {}
    foreach end [ends_of $name is_check -from $port -to [get_clocks $clock] -path_delay min] {
        lappend hold [expr {[launch_time $end] - [ps [$end slack]]}]
    }
    return [list setup [tcl::mathfunc::max {*}$setup] hold [tcl::mathfunc::max {*}$hold]]
}

proc output_times {name clock} {
    set port [port_of $name]
    set late {}
    foreach end [ends_of $name is_output_delay -from [get_clocks $clock] -to $port -path_delay max] {
        lappend late [ps [$end data_arrival_time]]
    }
    set early {}
    foreach end [ends_of $name is_output_delay -from [get_clocks $clock] -to $port -path_delay min] {
        lappend early [ps [$end data_arrival_time]]
    }
    return [list late [tcl::mathfunc::max {*}$late] early [tcl::mathfunc::min {*}$early]]
}

# Latest arrival at the pin that meets the reset's bound
proc reset_times {name} {
    set port [port_of $name]
    set bound {}
    foreach end [ends_of $name is_path_delay -from $port -path_delay max] {
        lappend bound [expr {[launch_time $end] + [ps [$end slack]]}]
    }
    return [list bound [tcl::mathfunc::min {*}$bound]]
}

# ------------------------------------------------------------------------------
# One view at one corner
# ------------------------------------------------------------------------------

if {[regexp {^(block|model)_(ss|tt|ff)$} $step -> view tag]} {
    set corner [lindex [dict keys [dict filter $corner_tag value [string toupper $tag]]] 0]
    foreach lib [concat [cell_libs $corner $place_vts] [macro_libs]] { read_liberty $lib }

    if {$view eq "block"} {
        read_verilog $view_dir/$block.v
        strict "netlist" { link_design $block }
        read_spef $view_dir/${block}_$tag.spef
    }

    # Wrapper of the model, with the netlist's own ports
    if {$view eq "model"} {
        read_liberty $view_dir/${block}_$tag.lib
        set netlist [open $view_dir/$block.v]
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
        if {![llength $names]} { error "model accuracy: no port declarations in $view_dir/$block.v" }
        set connections [lmap name $names { format ".%s(%s)" $name $name }]
        set wrapper $view_dir/logs/accuracy_$step.v
        publish $wrapper [concat \
            [list "module ${block}_model ([join $names {, }]);"] \
            $declarations \
            [list "    $block model ([join $connections {, }]);" "endmodule"]]
        read_verilog $wrapper
        strict "wrapper" { link_design ${block}_model }
    }

    # Functional constraints of the views, without the driving cell. Budgets
    # count from the clock pin in both views because the model has no register
    # that a reference pin could name. The derates stay, so they act on the
    # model's delay arcs as on any cell at the top.
    set source [open $view_dir/${block}_func.sdc]
    set lines {}
    foreach line [split [read $source] \n] {
        if {[regexp {^\s*(set_driving_cell|current_design)\s} $line]} continue
        regsub {\s+-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line {} line
        lappend lines $line
    }
    close $source
    publish $view_dir/logs/accuracy_$step.sdc $lines
    strict "constraints" { read_sdc $view_dir/logs/accuracy_$step.sdc }

    set results {}
    foreach {name clock} $inputs {
        dict for {check time} [input_times $name $clock] { lappend results [list $name $check $time] }
    }
    foreach {name clock} $outputs {
        dict for {check time} [output_times $name $clock] { lappend results [list $name $check $time] }
    }
    foreach name $resets {
        dict for {check time} [reset_times $name] { lappend results [list $name $check $time] }
    }
    publish $view_dir/logs/accuracy_$step.txt $results
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

if {$step eq "report"} {
    set checks [list]
    foreach {name clock} $inputs  { lappend checks [list $name $clock setup] [list $name $clock hold] }
    foreach {name clock} $outputs { lappend checks [list $name $clock late] [list $name $clock early] }
    foreach name $resets          { lappend checks [list $name - bound] }

    # Every check of every step must be present and numeric
    set times {}
    foreach tag $corners {
        foreach view {block model} {
            set file $view_dir/logs/accuracy_${view}_$tag.txt
            if {![file readable $file]} { error "model accuracy: $file is missing; run the step ${view}_$tag first" }
            set source [open $file]
            foreach line [split [string trim [read $source]] \n] {
                lassign $line name check time
                if {![string is double -strict $time]} { error "model accuracy: $file: no time in '$line'" }
                dict set times $tag $view $name $check [format %.1f $time]
            }
            close $source
            foreach item $checks {
                lassign $item name clock check
                if {![dict exists $times $tag $view $name $check]} { error "model accuracy: $file has no $check time of $name" }
            }
        }
    }

    set labels {
        setup "Input setup"
        hold  "Input hold"
        late  "Clock-to-output, late"
        early "Clock-to-output, early"
        bound "Reset bound, latest arrival"
    }
    set lines [list \
        "Liberty models against the block, views in $view_dir" \
        "Times at the pin in ps, from the clock edge at the clock's own pin" \
        "Functional constraints with derates and uncertainty, no driving cell, 10 fF loads" \
        ""]
    foreach tag $corners {
        lappend lines [string toupper $tag] \
            [format "%-18s %-9s %-28s %9s %9s %14s" Port Clock Check Block Model "Model - block"]
        foreach item $checks {
            lassign $item name clock check
            set block_time [dict get $times $tag block $name $check]
            set model_time [dict get $times $tag model $name $check]
            set difference [expr {$model_time - $block_time}]
            lappend range($check,$tag) $difference
            lappend lines [format "%-18s %-9s %-28s %9.1f %9.1f %+14.1f" \
                $name $clock [dict get $labels $check] $block_time $model_time $difference]
        }
        lappend lines ""
    }

    lappend lines "Model - block, least to greatest over the ports above" \
        [string trimright [format "%-28s %-18s %-18s %-18s" Check {*}[string toupper $corners]]]
    foreach check {setup hold late early bound} {
        set row [list [dict get $labels $check]]
        foreach tag $corners {
            set values $range($check,$tag)
            lappend row [format "%+.1f to %+.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
        lappend lines [string trimright [format "%-28s %-18s %-18s %-18s" {*}$row]]
    }
    publish $view_dir/model_accuracy.txt $lines
    puts [join $lines \n]
}
