# ==============================================================================
# handoff_sdc.tcl: stand-alone constraints of one mode and corner
# ==============================================================================

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set timing_corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set sdc_name    ${design_name}_${mode}_$corner

# ------------------------------------------------------------------------------
# Final layout at this corner
# ------------------------------------------------------------------------------
read_def $out_dir/final.def
read_spef $handoff_dir/${design_name}_$corner.spef

# ------------------------------------------------------------------------------
# Reasons of the exceptions
# ------------------------------------------------------------------------------
# Each case value and path exception is keyed by its command and the names it
# reaches, so that the line that write_sdc gives can be matched with the
# comment above the project line that made it.
set exception_commands {set_case_analysis set_false_path set_max_delay set_min_delay
                        set_multicycle_path set_disable_timing set_clock_groups}
set value_options      {-from -to -through -rise_from -fall_from -rise_to -fall_to
                        -rise_through -fall_through -group -name -comment}

proc object_names {value} {
    set names {}
    foreach item $value {
        if {[sta::is_object $item]} {
            set type [sta::object_type $item]
            set name [expr {$type eq "Clock" ? [get_name $item] : [get_full_name $item]}]
            lappend names $type:$name
        } elseif {[string is double -strict $item]} {
            lappend names [format %.6g $item]
        } elseif {[llength $item] > 1} {
            lappend names {*}[object_names $item]
        } else {
            lappend names $item
        }
    }
    return [lsort -unique $names]
}

proc exception_key {command arguments} {
    set words {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {[string match -* $word] && ![string is double -strict $word]} {
            if {$word in $::value_options} {
                incr index
                lappend words "$word=[object_names [lindex $arguments $index]]"
            } else {
                lappend words $word
            }
        } else {
            lappend words "=[object_names [list $word]]"
        }
    }
    return [list $command {*}[lsort $words]]
}

# The comment block nearest above a line, over other commands but not over a
# blank line or a section rule.
proc comment_above {file line} {
    if {![info exists ::source_lines($file)]} {
        set stream [open $file]
        set ::source_lines($file) [split [read $stream] \n]
        close $stream
    }
    set comment {}
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $::source_lines($file) $index]]
        if {[regexp {^# *[-=]{8,}} $text]} {
            break
        } elseif {[string match #* $text]} {
            set comment [linsert $comment 0 $text]
        } elseif {$text eq "" || [llength $comment]} {
            break
        }
    }
    return $comment
}

proc call_site {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $::project_sdc} {
            return [dict get $frame line]
        }
    }
    error "exception not called from $::project_sdc"
}

# Flow variables that the project constraints read
set stream [open $sdc_file]
set flow_variables {}
foreach {match name} [regexp -all -inline {::env\((\w+)\)} [read $stream]] {
    lappend flow_variables $name
}
close $stream

# The hand-off files speak of the block and its ports only, so a sentence of
# a reason that names a flow variable is left out and the rest is wrapped again.
proc block_reason {comment} {
    set text [join [lmap line $comment { string trim [string range $line 1 end] }] " "]
    set sentences [split [regsub -all {\.\s+} $text ".\n"] \n]
    set kept {}
    foreach sentence $sentences {
        set named 0
        foreach name $::flow_variables {
            incr named [regexp "\\m$name\\M" $sentence]
        }
        if {!$named} {
            lappend kept $sentence
        }
    }
    if {[llength $kept] == [llength $sentences]} {
        return $comment
    }
    if {![llength $kept]} {
        error "a reason names nothing but flow variables: [join $comment { }]"
    }
    set lines {}
    set line "#"
    foreach word [regexp -all -inline {\S+} [join $kept " "]] {
        if {$line ne "#" && [string length "$line $word"] > 78} {
            lappend lines $line
            set line "#"
        }
        append line " $word"
    }
    return [lappend lines $line]
}

set project_sdc [file normalize $sdc_file]
set reasons [dict create]
foreach command $exception_commands {
    rename ::$command ::project_$command
    proc ::$command {args} [format {
        dict set ::reasons [exception_key %1$s $args] [comment_above $::project_sdc [call_site]]
        uplevel 1 ::project_%1$s $args
    } $command]
}

# ------------------------------------------------------------------------------
# Project constraints after the clock tree
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
source $sdc_file

foreach command $exception_commands {
    rename ::$command {}
    rename ::project_$command ::$command
}

# ------------------------------------------------------------------------------
# Port slacks under the project constraints
# ------------------------------------------------------------------------------
# The hand-off check times the netlist view with the stand-alone file and
# compares each port with this table.
proc slack_text {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.6f $value] : "none"}]
}

file mkdir $handoff_dir/reports
set table [open $handoff_dir/reports/$sdc_name.ports.tsv w]
puts $table "port\tdirection\tsetup_ns\thold_ns"
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    if {[get_property $port direction] ni {input output}} {
        continue
    }
    puts $table [join [list [get_full_name $port] [get_property $port direction] \
        [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]] \t]
}
close $table

# ------------------------------------------------------------------------------
# Constraints as the timer holds them
# ------------------------------------------------------------------------------
set written $handoff_dir/reports/$sdc_name.written.sdc
write_sdc -no_timestamp -digits 6 $written

set stream [open $written]
set commands {}
set pending ""
foreach text [split [read $stream] \n] {
    if {[string match #* $text]} {
        continue
    }
    append pending [string trimright $text \\] " "
    if {[string index $text end] ne "\\"} {
        set pending [string trim [regsub -all {\s+} $pending " "]]
        if {$pending ne ""} {
            lappend commands $pending
        }
        set pending ""
    }
}
close $stream

# ------------------------------------------------------------------------------
# Reference pins as plain values
# ------------------------------------------------------------------------------
# OpenSTA takes a -max port delay from the late arrival of the clock at the
# reference pin and a -min one from the early arrival, both with this corner's
# derates, for inputs and outputs alike, and credits no reconvergence
# pessimism. The input delay therefore grows by that arrival and the output
# delay shrinks by it. Arrivals are read only after the port slacks, because
# an arrival asked for before the first timing update crashes the timer.
proc clock_window {pin clock} {
    set object [get_pins $pin]
    set clocks [lmap arriving [get_property $object clocks] { get_name $arriving }]
    if {$clocks ne [list $clock]} {
        error "$pin is reached by the clocks {$clocks}, not by $clock alone"
    }
    return [list [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]]
}

set references [dict create]
set resolved {}
foreach command $commands {
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
            $command -> verb value before pin after]} {
        lappend resolved $command
        continue
    }
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $before -> clock] || [string match *-clock_fall* $command]} {
        error "no rising clock in: $command"
    }
    if {![dict exists $references $clock]} {
        dict set references $clock [list $pin {*}[clock_window $pin $clock]]
    } elseif {[lindex [dict get $references $clock] 0] ne $pin} {
        error "$clock has two reference pins"
    }
    lassign [dict get $references $clock] pin early late
    set sign [expr {$verb eq "set_input_delay" ? 1 : -1}]
    set sides [lmap side {-min -max} { expr {[string first " $side " " $before "] >= 0 ? $side : [continue]} }]
    if {[llength $sides] == 2} {
        error "one line for -min and -max in: $command"
    } elseif {![llength $sides]} {
        set sides {-min -max}
        set before "$before -min"
    }
    foreach side $sides {
        set arrival [expr {$side eq "-max" ? $late : $early}]
        set line [format "%s %.6f %s %s" $verb [expr {$value + $sign * $arrival}] \
            [string map [list " [lindex $sides 0]" " $side"] $before] $after]
        lappend resolved $line
    }
}

# ------------------------------------------------------------------------------
# Stand-alone file
# ------------------------------------------------------------------------------
proc verb {command} { lindex [split $command] 0 }

set sections {
    Clocks             {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
                        set_clock_latency set_clock_transition}
    {On-chip variation} {set_timing_derate}
    {Case values}       {set_case_analysis}
    {Drivers and loads} {set_driving_cell set_load set_input_transition}
    {Input delays}      {set_input_delay}
    {Output delays}     {set_output_delay}
    Exceptions          {set_false_path set_max_delay set_min_delay set_multicycle_path
                         set_disable_timing set_clock_groups}
}
foreach command $exception_commands {
    proc ::key_$command {args} "exception_key $command \$args"
}

set placed {current_design}
dict for {title verbs} $sections { lappend placed {*}$verbs }
foreach command $resolved {
    if {[verb $command] ni $placed} {
        error "write_sdc gave a command that has no section: $command"
    }
}

set stream [open $handoff_dir/sdc/$sdc_name.sdc w]
set rule [string repeat = 78]
puts $stream "# $rule\n# $sdc_name.sdc: $design_name in $mode mode at [dict get $corner_suffix $corner]\n# $rule"
puts $stream "\ncurrent_design $design_name"
dict for {title verbs} $sections {
    set lines [lmap command $resolved { expr {[verb $command] in $verbs ? $command : [continue]} }]
    if {![llength $lines]} {
        continue
    }
    puts $stream "\n# [string repeat - 78]\n# $title\n# [string repeat - 78]"
    if {$title eq "Input delays"} {
        puts $stream "# Port delays count from each clock's mean arrival at its registers. At this"
        puts $stream "# corner that is the arrival at the pins below, added to input delays and"
        puts $stream "# taken from output delays, late for -max and early for -min."
        dict for {clock reference} $references {
            lassign $reference pin early late
            puts $stream [format "#   %-8s early %.6f ns  late %.6f ns  (%s)" $clock $early $late $pin]
        }
    }
    if {$title in {{Input delays} {Output delays}}} {
        set lines [lsort -command {apply {{a b} {
            regexp {\-clock \[get_clocks \{(\S+)\}\]} $a -> first
            regexp {\-clock \[get_clocks \{(\S+)\}\]} $b -> second
            string compare $second $first
        }}} $lines]
    }
    set clock ""
    foreach line $lines {
        if {[regexp {^set_(in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\]} $line -> - next] && $next ne $clock} {
            set clock $next
            puts $stream "# against $clock"
        }
        if {[verb $line] in $exception_commands} {
            set key [uplevel #0 ::key_$line]
            if {![dict exists $reasons $key] || ![llength [dict get $reasons $key]]} {
                error "no reason in $sdc_file for: $line"
            }
            puts $stream ""
            puts $stream [join [block_reason [dict get $reasons $key]] \n]
        }
        puts $stream $line
    }
}
close $stream
puts "$sdc_name.sdc: [llength $resolved] commands, [dict size $references] reference pins resolved"
