# ==============================================================================
# scan_swap.tcl: flip-flops to scan flip-flops
# ==============================================================================

# Each sg13g2_df* flip-flop is rebuilt as its sg13g2_sdf* twin under the same
# name, with the scan enable on scan_en and the scan input left open until the
# chains are stitched. Clock gates already carry scan_en from the netlist.
set db       [ord::get_db]
set scan_en  [[$block findBTerm scan_en] getNet]
set swapped  0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_df* [$master getName]]} {
        continue
    }
    set scan_master [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {$scan_master eq "NULL"} {
        error "no scan flip-flop for [$master getName]"
    }

    set name  [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend links [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $links {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_en
    incr swapped
}
puts "scan: $swapped flip-flops swapped"
