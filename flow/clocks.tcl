# ==============================================================================
# clocks.tcl: clock arrival and macro clock queries
# ==============================================================================

# Midpoint of the early and late arrival of the rising pixel clock at a pin.
proc clock_arrival {pin corner} {
    sta::with_output_to_variable text {
        report_arrival -scene $corner -digits 4 $pin
    }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ------------------------------------------------------------------------------
# Macros and their read registers
# ------------------------------------------------------------------------------
# Line L, colour C of a macro u_lineL_COLOUR is captured by the 32 flip-flops
# u_linebuf.g_line[L].g_channel[C].word[*].
set colour_channel [dict create blue 0 green 1 red 2]

proc line_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend macros $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
}

proc read_registers {macro} {
    global colour_channel
    if {![regexp {u_line(\d)_([a-z]+)\.} [$macro getName] -> line colour]} {
        error "macro [$macro getName] has no line and colour in its name"
    }
    set prefix "u_linebuf.g_line\[$line\].g_channel\[[dict get $colour_channel $colour]\].word\["
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
            lappend registers $inst
        }
    }
    if {[llength $registers] != 32} {
        error "[llength $registers] read registers found for [$macro getName]"
    }
    return $registers
}

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
            return $iterm
        }
    }
    error "[$inst getName] has no clock pin"
}

# ------------------------------------------------------------------------------
# Ungated part of a tree
# ------------------------------------------------------------------------------
# Nets reached from the clock port through buffers alone, in order of depth.
proc ungated_nets {port} {
    set level [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set nets {}
    while {[llength $level]} {
        set next {}
        foreach net $level {
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"
                        || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                    continue
                }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set level $next
    }
    return $nets
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    return $count
}
