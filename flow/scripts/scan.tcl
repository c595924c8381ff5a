# ============================================================================
# scan.tcl : swap flops for scan flops
# ============================================================================

source flow/scripts/setup.tcl
read_db $build/3_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable] getNet]

# ----------------------------------------------------------------------------
# Swap DFFHQN for SDFH
# ----------------------------------------------------------------------------
# SDFH has the same D, CLK and QN, so an instance keeps its name and its
# nets. Both stages of each reset synchronizer (first_stage_n and
# second_stage_n) stay plain flops and off the chains. In test mode the
# bypass takes the reset from its pin, so they would only put shifted data
# into the reset path.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> size vt]
        || [regexp {_stage_n\$} [$inst getName]]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            dict incr kept $master
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name   [$inst getName]
    set nets   {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    $scan_inst setOrient $orient
    $scan_inst setOrigin {*}$origin
    $scan_inst setPlacementStatus $status
    incr swapped
}

puts "scan flops: $swapped"
dict for {master count} $kept {
    puts "not on scan chains: $count x $master"
}

# Supply pins of the new cells
global_connect
write_stage 3_scan
