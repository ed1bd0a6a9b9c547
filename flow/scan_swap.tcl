# every register becomes its scan twin, with its scan enable on the test port
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        continue
    }

    # the twin has two more pins, so the instance is made again under its own name
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable_net
    incr swapped
}
puts "scan swap: $swapped registers on [$scan_enable_net getName]"

# synthesis ties the test enable of its bank clock gates low: scan_en opens them for the shift
set opened 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    if {[[[[$net getFirstOutput] getInst] getMaster] getName] eq "sg13g2_tielo"} {
        $enable disconnect
        $enable connect $scan_enable_net
        incr opened
    }
}
puts "scan swap: $opened bank clock gates opened by [$scan_enable_net getName]"
