# SCAN SWAP
# Each plain flop is replaced by the scan flop of the same pins plus SCD and SCE, under
# its own name, so registers keep pairing with the RTL. The scan pins stay open until
# the chains are stitched after the first placement.
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_dfrbp_1"} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} { incr plain }
}
if {$plain > 0} {
    error "scan swap: $plain flops without a scan twin are left"
}
puts "scan swap: $swapped flops replaced"
