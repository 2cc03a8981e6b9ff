# Netlist for the equivalence check

read_db $::env(EQ_ODB)
set block [ord::get_db_block]

# drop the scan outputs, which the reference leaves out
set removed 0
foreach port $::env(EQ_REMOVE_PORTS) {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
            $bterm disconnect
            odb::dbBTerm_destroy $bterm
            incr removed
        }
    }
}
puts "equivalence: removed $removed port bits ($::env(EQ_REMOVE_PORTS))"

# Take the scan lockup latches out of the scan paths, each latch's readers joined to its data
# net. With scan_en held at 0 no flop takes its scan input, but a latch there has no partner in
# the reference, and the checker then leaves the flops behind it unpaired. A latch whose output
# reaches anything but a scan input stays, and the check will name it.
set bypassed 0
set kept_latches 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DLL|DHL)x} [$master getName]]} continue
    set output ""
    set data ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        if {$pin eq "D"} { set data [$iterm getNet] }
    }
    set scan_only [expr {$output ne "" && $output ne "NULL" && $data ne "" && $data ne "NULL"}]
    if {$scan_only} {
        foreach reader [$output getITerms] {
            if {[$reader getInst] eq $inst} continue
            if {[[$reader getMTerm] getName] ne "SI"} { set scan_only 0 }
        }
        if {[llength [$output getBTerms]] > 0} { set scan_only 0 }
    }
    if {!$scan_only} {
        incr kept_latches
        continue
    }
    foreach reader [$output getITerms] {
        if {[$reader getInst] eq $inst} continue
        $reader disconnect
        $reader connect $data
    }
    puts "equivalence: lockup [$inst getName] bypassed, its scan inputs now read [$data getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr bypassed
}
puts "equivalence: $bypassed lockup latches bypassed, $kept_latches other latches kept"

# leave out taps, fill and other cells without signal pins
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals == 0} { lappend physical [$master getName] }
    }
}
set left_out 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} { incr left_out }
}
puts "equivalence: $left_out instances of [llength $physical] physical-only masters left out"

write_verilog -remove_cells $physical $::env(EQ_NETLIST)
puts "equivalence: wrote $::env(EQ_NETLIST)"
