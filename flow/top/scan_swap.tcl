set stage_input pins
source flow/common/open_stage.tcl
set db [ord::get_db]

# Every rising-edge flop of the top becomes the scan flop of its size and Vt,
# made anew under its own name, since the masters differ in pin count. The
# reset synchronizers and the TAP's state, instruction and request registers
# have asynchronous resets, which no scan flop of the kit has, and the TAP's
# falling-edge output register has no rising-edge twin, so they stay out.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
        set name [$inst getName]
        set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name.scan]
        foreach pin {D CLK QN} {
            [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$scan_inst findITerm SE] connect $scan_enable
        odb::dbInst_destroy $inst
        $scan_inst rename $name
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
        lappend unscanned "[$inst getName] $master"
    }
}
puts "scan_swap: $swapped flops swapped, [llength $unscanned] sequential cells left out"
foreach line $unscanned {
    puts "scan_swap: left out $line"
}
if {$swapped == 0} {
    error "scan_swap: no flop was swapped"
}

global_connect

set stage_output scan
source flow/common/save_stage.tcl
