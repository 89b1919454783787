# ------------------------------------------------------------------
# synth.tcl
# gatesyn script for the partition and the tile top
# ------------------------------------------------------------------

# Arguments
foreach word $argv {
    if {![regexp {^([a-z]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    set arg($key) $value
}
foreach key {top out sdc libs files} {
    if {![info exists arg($key)]} { error "synth.tcl: $key= is missing" }
}
if {![info exists arg(threads)]} { set arg(threads) 4 }
file mkdir $arg(out)

set_thread_count $arg(threads)

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# SS cells first: the first library sets the time unit (ps).
foreach lib $arg(libs) {
    read_liberty $lib
}

# The flow swaps every flop for the SDFH scan flop of the same drive
# after the floorplan, so DFFHQNx1-x3 are the only plain flops left.
# DFFASRHQNx1 stays for the reset synchronizers, which keep their
# asynchronous clear and are left out of the chains.  Clock gates come
# only from the clock_gate wrapper.
set_dont_use {
    *x1p*_ASAP7*  *xp*_ASAP7*
    DFFHQx4_*     DFFL*         DHL*  DLL*
    SDF*          ICG*
}
unset_dont_use ICGx1_ASAP7_75t_R

# ------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------

# Registers keep their names, value and polarity, so that the RTL check
# and eqcheck pair them one to one.
set_design_rules -same_polarity -rebuild parities
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set options [list -top $arg(top)]
if {[info exists arg(include)]} { lappend options -include $arg(include) }
if {[info exists arg(blackbox)]} { lappend options -blackbox $arg(blackbox) }
read_rtl {*}$options $arg(files)

read_sdc -read_dir /opt/signoff $arg(sdc)

set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] eq "ICGx1_ASAP7_75t_R"} { lappend gates $cell }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synthesize -stages $arg(out)/stages

write_netlist $arg(out)/synth.v

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_results                                     > $arg(out)/results.txt
report_estimate -path_count 4                      > $arg(out)/estimate.txt
report_cell_usage -flat                            > $arg(out)/cell_usage.txt
report_checks -group_path_count 5 -format end      > $arg(out)/worst_endpoints.txt
report_checks -group_path_count 5                  > $arg(out)/worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                   > $arg(out)/design_rules.txt

# Cell classes and threshold flavours; a hardened block counts apart.
set count [dict create all 0 logic 0 buffer 0 tie 0 register 0 macro 0 block 0 R 0 L 0 SL 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        if {[string match fakeregfile* $name]} {
            dict incr count macro
        } else {
            dict incr count block
        }
        continue
    }
    dict incr count all
    dict incr count $flavour
    if {[string match TIE* $name]} {
        dict incr count tie
    } elseif {[get_property $cell is_buffer]} {
        dict incr count buffer
    } else {
        dict incr count logic
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
        dict incr count register
    }
}
set total [expr {max(1, [dict get $count all])}]
set summary [open $arg(out)/cells.txt w]
puts $summary "top        $arg(top)"
foreach key {all logic buffer tie register macro block R L SL} {
    puts $summary [format "%-10s %d" $key [dict get $count $key]]
}
puts $summary [format "%-10s %.1f" slvt_pct [expr {100.0 * [dict get $count SL] / $total}]]
close $summary
