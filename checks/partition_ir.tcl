# ------------------------------------------------------------------
# partition_ir.tcl
# Static IR drop of the routed partition, fed at its supply pins
# ------------------------------------------------------------------

# The partition takes its supply from the top through the pin shapes
# of its M6 straps, and its share of the drop counts from them, so every
# pin shape is held at the rail's voltage over its whole length.
# Cell powers are the timer's at the corner given, with its default
# activity, on the extracted wires, and the register files count at
# their Liberty power alone.  The result is an estimate: the register
# file's views are typical only.

source flow/open.tcl
read_spef $::env(RESULTS_DIR)/final.spef

set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set out     $::env(REPORT_DIR)
set limit   $::env(IR_LIMIT_PCT)
set rails   {VDD POWER VSS GROUND}
file mkdir $out

# The rail's voltage at the corner of the Liberty views read
set supply $::env(IR_SUPPLY)

# Every net switches at the same rate, as a vectorless estimate does: the
# timer's own propagation drives the partition's XOR trees far above one
# transition a cycle.
set_power_activity -global -activity $::env(IR_ACTIVITY) -duty 0.5
report_power -digits 3 > $out/partition_power.rpt
set file [open $out/partition_power.rpt]
set power_text [read $file]
close $file
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> total_w]} {
  puts "partition ir: FAIL, no total in the power report"
  exit 1
}
puts [format "partition ir: %.3f mW at %.3f V (activity %s, corner %s)" \
  [expr {$total_w * 1e3}] $supply $::env(IR_ACTIVITY) $::env(CORNER)]

set status 0
foreach {net type} $rails {
  set volts [expr {$type eq "POWER" ? $supply : 0.0}]
  set vsrc $out/xbar_port_$net.vsrc
  # Sources are written from the pin shapes unless a folder of them is
  # given, as the check's own test case does.
  if {[info exists ::env(IR_VSRC_DIR)] && $::env(IR_VSRC_DIR) ne ""} {
    set vsrc $::env(IR_VSRC_DIR)/xbar_port_$net.vsrc
  } else {
    set file [open $vsrc w]
    set shapes 0
    foreach term [$block getBTerms] {
      if {[$term getSigType] ne $type} continue
      foreach pin [$term getBPins] {
        # Squares as wide as the shape, side by side along it, so that
        # the whole shape is at the rail's voltage.
        foreach box [$pin getBoxes] {
          set width  [expr {[$box xMax] - [$box xMin]}]
          set height [expr {[$box yMax] - [$box yMin]}]
          set size   [expr {min($width, $height)}]
          set count  [expr {max(1, int(ceil(double(max($width, $height)) / $size)))}]
          for {set i 0} {$i < $count} {incr i} {
            set along [expr {($i + 0.5) * max($width, $height) / $count}]
            set x [expr {$width >= $height ? [$box xMin] + $along : ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$width >= $height ? ([$box yMin] + [$box yMax]) / 2.0 : [$box yMin] + $along}]
            puts $file [format "%.3f, %.3f, %.3f, %.3f" [expr {$x / $dbu}] [expr {$y / $dbu}] \
              [expr {$size / double($dbu)}] $volts]
          }
          incr shapes
        }
      }
    }
    close $file
    if {!$shapes} {
      puts "partition ir: FAIL, $net has no pin shapes"
      set status 1
      continue
    }
  }
  set sources [llength [split [string trim [exec cat $vsrc]] "\n"]]
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $out/xbar_port_$net.csv \
    -error_file $out/xbar_port_$net.errors

  # The worst instance pin: the lowest voltage on the supply, the highest
  # on ground.
  set file [open $out/xbar_port_$net.csv]
  gets $file header
  set worst ""
  set pins 0
  while {[gets $file line] >= 0} {
    set value [lindex [split $line ,] end]
    if {![string is double -strict [string trim $value]]} {
      puts "partition ir: FAIL, unread line in xbar_port_$net.csv: $line"
      set status 1
      break
    }
    set drop [expr {$type eq "POWER" ? $supply - $value : $value}]
    if {$worst eq "" || $drop > $worst} { set worst $drop }
    incr pins
  }
  close $file
  if {$worst eq "" || !$pins} {
    puts "partition ir: FAIL, no instance pin on $net"
    set status 1
    continue
  }
  set pct [expr {100.0 * $worst / $supply}]
  set verdict [expr {$pct <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set status 1 }
  puts [format "partition ir: %s %s worst drop %.2f mV, %.3f%% of %.3f V (limit %.2f%%), %d pins, %d sources" \
    $verdict $net [expr {$worst * 1e3}] $pct $supply $limit $pins $sources]
}
puts "partition ir: [expr {$status ? {FAIL} : {PASS}}]"
exit $status
