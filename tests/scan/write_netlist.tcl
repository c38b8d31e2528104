set input_db $::env(SCAN_DB)
set output $::env(OUTPUT_NETLIST)
if {![file exists $input_db]} {
    error "scan database $input_db is missing"
}
read_db $input_db
set block [ord::get_db_block]

# cells without signal pins (taps, fillers, decaps) have no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$scan_flops == 0} {
    error "$input_db holds no scan flops"
}

file mkdir [file dirname $output]
write_verilog -remove_cells $physical $output.tmp
file rename -force $output.tmp $output
puts "[$block getName]: $scan_flops scan flops, netlist $output"
