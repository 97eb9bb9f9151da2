# SCAN SWAP
# Each flop is replaced by its SDFH (or SDFL) twin of the same drive and Vt.
# The twins have QN only, like the flops that synthesis leaves, so D, CLK and
# QN keep their nets, SE joins scan_en and SI stays open until the chains are
# stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} [$master getName] {SDF\1\2} twin_name]} {
        if {[string match "DFF*" [$master getName]] || [string match "DHL*" [$master getName]] || [string match "DLL*" [$master getName]]} {
            lappend left "[$inst getName] ([$master getName])"
        }
        continue
    }
    set twin [$db findMaster $twin_name]
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

puts "Scan swap: $swapped flops replaced by their scan twins"
if {[llength $left]} {
    utl::error FLW 901 "Scan swap: [llength $left] storage cells have no scan twin: [lrange $left 0 9]"
}
