# The functional ECO applied to the released synthesis netlist
#
# The cone plan of the ECO's copy against the released netlist is applied as
# the layout's plan is applied to the recovered database: new registers and
# copied gates come in, the changed registers take their new cones, and the
# gates left without a load go. Every other cell, the multipliers among them,
# stays the released synthesis's, so this netlist has the structure of the
# ECO database and is the level's synthesis netlist.

set top $::env(TOP)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(INPUT_NETLIST)
link_design $top
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

set eco_registers {}
source $::env(ECO_EDITS)

# A new register takes the clock net of a register that the same clock gate
# or root clocks in its unit. Before the clock tree every such register
# shares one net, so the first sibling serves.
foreach entry $eco_registers {
  lassign $entry name siblings
  set inst [$block findInst $name]
  set net NULL
  foreach sibling $siblings {
    set other [$block findInst $sibling]
    if {$other ne "NULL"} {
      set net [[$other findITerm CLK] getNet]
      break
    }
  }
  if {$net eq "NULL"} {
    error "eco1 netlist: no clock for $name"
  }
  [$inst findITerm CLK] connect $net
}

set touched_nets {}
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1 netlist: no cell $name to remove"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend touched_nets [$net getName]
    }
  }
  odb::dbInst_destroy $inst
}
set nets_removed 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}

# Every input pin of a new cell must be connected.
set open_pins {}
foreach name $eco_added {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend open_pins $name/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open_pins]} {
  error "eco1 netlist: unconnected inputs [join [lrange $open_pins 0 9] {, }]"
}

puts "eco1 netlist: $cells_before cells, [llength $eco_added] added, [llength $eco_removed] removed, $nets_removed nets removed, [llength [$block getInsts]] cells"
write_verilog $::env(OUTPUT_NETLIST)
