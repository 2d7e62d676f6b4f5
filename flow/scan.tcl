source flow/load.tcl
read_db $::env(STAGE_IN)
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_en_port [$block findBTerm scan_en]
set scan_enable [$scan_en_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_enable
}

# SWAP
# Every flop becomes its scan twin of the same drive and threshold: DFFHQN to SDFH and DFFLQN to SDFL. The
# twins store the same value and also give only QN, so the functional nets keep their meaning. SI stays
# open until the chains are stitched by location.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(SDF|ICG)} $master_name] || [[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
        if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
            error "scan: [$inst getName] is a $master_name, which has no scan twin"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"

save_stage
