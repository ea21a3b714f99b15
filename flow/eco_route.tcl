source [file join [file dirname [info script]] common.tcl]

# HELD WIRING
# The router reroutes neighbours and clock trunks as it pleases, so every
# net that the change leaves alone becomes a special net, its wires and
# vias turned into special shapes that the router keeps clear of. The
# session reads the edited DEF, since the database of the stage before
# carries the timing setup.
read_kit
read_def $results/eco_edit.def
read_constraints
set block [ord::get_db_block]

set changed {}
set file [open $results/eco_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file

# The base routed over the open outputs of the spares. A net whose wire
# on Metal1 or Metal2 crosses the output pin of a spare that the change
# uses is released and rerouted with the changed nets, so that the pin can
# be reached. Ties and spare flops drove a routed net in the base already,
# so their outputs are reached from that wiring.
set margin [ord::microns_to_dbu 0.3]
set pins {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name in the edited DEF"
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [string match sg13g2_tie* [$master getName]]} continue
    if {[$iterm isOutputSignal] && [string match spare_* [[$iterm getInst] getName]]} {
      set box [$iterm getBBox]
      lappend pins [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] [[$iterm getInst] getName]]
    }
  }
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box left bottom right top name
  return [expr {$x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1}]
}

set blocking {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} continue
  set bounds [[$net getWire] getBBox]
  if {$bounds eq "NULL"} continue
  set near [lmap pin $pins {
    if {![overlaps $pin [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]} continue
    set pin
  }]
  if {![llength $near]} continue
  set walk [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $walk begin [$net getWire]
  set found 0
  while {!$found && [$walk getNextPath $path]} {
    while {!$found && [$walk getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [[$shape getTechLayer] getName]
      }
      if {"Metal1" ni $layers && "Metal2" ni $layers} continue
      foreach pin $near {
        if {[overlaps $pin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set found 1
          set spare [lindex $pin 4]
          break
        }
      }
    }
  }
  if {$found && [$net getSigType] eq "CLOCK"} {
    fail "the clock net [$net getName] crosses the output of $spare, a spare in use"
  }
  if {$found} {
    dict set blocking [$net getName] 1
  }
}
puts "nets released from spare outputs: [dict size $blocking] ([join [dict keys $blocking] {, }])"
foreach name [dict keys $blocking] {
  odb::dbWire_destroy [[$block findNet $name] getWire]
  dict set changed $name 1
}
set file [open $results/eco_routed.txt w]
foreach name [dict keys $changed] {
  puts $file $name
}
close $file

set held 0
set held_nets {}
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set walk [odb::dbWirePathItr]
  $walk begin $wire
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }

  # The router's patches are not path shapes: each is a rectangle about the
  # last point of its path.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      lassign [$decoder getRect] x0 y0 x1 y1
      odb::dbSBox_create $special [$decoder getLayer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] NONE
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "held nets: $held, with $shapes shapes; nets to route: [dict size $changed]"

# ROUTE
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$signal_layer_max 0.15
global_route -congestion_report_file $reports/eco.congestion.rpt
detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
  -output_drc $reports/eco.drc.rpt -verbose 1

set file [open $reports/eco.drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
puts "router violations: $markers"
set antenna_nets [check_antennas -report_file $reports/eco.antennas.rpt]
puts "antenna violations: $antenna_nets"
# Only the routed nets are read from this DEF, so the held shapes go, some
# of which DEF cannot write.
foreach net $held_nets {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
write_def $results/eco_routed.def
