# ------------------------------------------------------------------
# flat_timing.tcl
# Read the whole tile flat for one mode and corner
# ------------------------------------------------------------------

# Libraries of the corner
foreach lib [concat $::env(LIB_FILES) $::env(SRAM_LIB)] {
  read_liberty $lib
}

# Netlists: every partition instance is linked to the placed partition
# module, never to its abstract.
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bannock_xbar

# Clock trees
# A level has a tree when no clock port net drives more than a few
# pins directly.  Until both levels have one, clocks stay ideal.
set tree_fanout [expr {[info exists ::env(TREE_FANOUT)] ? $::env(TREE_FANOUT) : 16}]
set tree_faults {}
set partitions [get_cells -filter "ref_name == xbar_port" *]
foreach clock_port {core_clk ring_clk} {
  set nets [list $clock_port [get_nets -of_objects [get_ports $clock_port]]]
  foreach partition $partitions {
    lappend nets "[get_full_name $partition]/$clock_port" [get_nets [get_full_name $partition]/$clock_port]
  }
  foreach {name net} $nets {
    set loads [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]
    if {[llength $loads] > $tree_fanout} {
      lappend tree_faults "$name drives [llength $loads] pins"
    }
  }
}
set clock_tree [expr {[llength $tree_faults] == 0}]

# Parasitics
# The top's file, then one copy of the partition's file for each
# instance, below its own path.
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PORT_SPEF)
}
tee -variable annotation -quiet {report_parasitic_annotation}
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated

# Constraints
# Read on the extracted wires, since the port delays count from the
# register whose clock arrival lies nearest the mean.  Read before them,
# the reference was a spine register 26 ps before the mean at FF, and
# every link input missed hold by up to 7 ps (run 14).
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)

if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# Partition constraints, once the wires are read, since finding where
# they overlap the top's times the tile
source checks/flat_constraints.tcl
puts "flat: [llength $partitions] partitions, clocks [expr {$clock_tree ? "propagated" : "ideal (no tree)"}],\
 $unannotated drivers without parasitics"
