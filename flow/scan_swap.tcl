set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan_replace fails on this kit, and swapMaster refuses a master with more pins, so each DFFHQN is replaced by a new
# SDFH of the same name, drive and flavour. SDFH has only QN as well, so the function is kept and the chains invert.
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
        set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
        lappend unscanned "[$inst getName] ($master_name)"
    }
}

utl::info FLW 922 "$swapped flops swapped to scan flops"
foreach name $unscanned {
    utl::warn FLW 923 "no scan twin, left out of the chains: $name"
}
