# ============================================================================
# scan.tcl    Swap flops to scan flops and open clock gates
# ============================================================================

# Every DFFHQNx<n> becomes the SDFHx<n> of its flavour, which keeps CLK, D and
# QN. A swap in place is refused for the extra pins, so each flop is rebuilt
# under its own name. SE joins scan_en. SI takes the flop's own QN until the
# chains are stitched by location after placement.

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        continue
    }
    set name  [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data  [[$inst findITerm D] getNet]
    set out   [[$inst findITerm QN] getNet]
    if {$out eq "NULL"} {
        set out [odb::dbNet_create $block ${name}_qn]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D]   connect $data
    [$scan findITerm QN]  connect $out
    [$scan findITerm SE]  connect $scan_enable
    [$scan findITerm SI]  connect $out
    incr swapped
}

# Clock gates
# Synthesis ties their test enable low. In shift every gate must pass clk.
# A gate of the RTL whose test enable is a port (test_mode at the top) keeps
# it, because that port must hold the gate open in capture as well as shift.
set gates 0
set kept 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test [$inst findITerm SE]
    set tie  [$test getNet]
    if {$tie ne "NULL" && [llength [$tie getBTerms]]} {
        incr kept
        continue
    }
    $test disconnect
    $test connect $scan_enable
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
    }
    incr gates
}

utl::info FLW 101 "Scan: $swapped flops swapped to SDFH, $gates clock gates joined to scan_en, $kept left on their port."
