source [file join [file dirname [info script]] common.tcl]

# LOADING
# The routed design comes in as DEF, with or without the fill as a grounded
# special net, and is timed as the final stage is.
set name $::env(FILL_BASIS_NAME)
define_corners {*}[dict keys $timing_corners]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
dict for {corner views} $timing_corners {
  lassign $views cell_corner macro_corner
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro $macro_masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
  }
}
read_def $::env(FILL_BASIS_DEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# FILL NET
set boxes 0
set fill [[ord::get_db_block] findNet FILL]
if {$fill ne "NULL"} {
  if {[$fill getSigType] ne "GROUND"} {
    fail "net FILL is not a ground net"
  }
  foreach wire [$fill getSWires] {
    incr boxes [llength [$wire getWires]]
  }
}
puts "fill boxes in the database: $boxes"

# FLOATING BOXES
# In the floating variant, the fill boxes near the sampled wires are nets of
# their own. After the extraction each net's coupling to them is reduced to
# the charge that it moves with the boxes floating (scripts/fill_float.py),
# and the timing reads that, with the corners' spread of the final stage.
set floats 0
foreach net [[ord::get_db_block] getNets] {
  if {[string match FLOAT_* [$net getName]]} {
    incr floats
  }
}
puts "floating fill boxes in the database: $floats"

# EXTRACTION AND TIMING
if {[info exists ::env(FILL_BASIS_FLOAT)]} {
  if {$floats == 0} {
    fail "no floating fill box in $::env(FILL_BASIS_DEF)"
  }
  # Every coupling of a box kept apart, where the extraction would lump those
  # under 0.1 fF into ground.
  extract_parasitics -ext_model_file $rcx_rules -coupling_threshold 0.001
  write_spef $results/$name.raw.spef
  exec python3 [file join [file dirname [info script]] .. scripts fill_float.py] spef \
    $results/$name.raw.spef $results/$name.spef >@ stdout
  set file [open $results/$name.spef]
  set parasitics [read $file]
  close $file
  if {[string first "*C_UNIT 1 PF" $parasitics] < 0} {
    fail "$results/$name.spef has no capacitance unit of 1 PF"
  }
  dict for {corner scale} {slow 1.12 fast 0.88} {
    set file [open $results/$name.$corner.spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $parasitics]
    close $file
    read_spef -corner $corner $results/$name.$corner.spef
  }
  report_stage_timing $name
  report_corner_slack
} else {
  report_extracted_timing $name
}

# SAMPLE
# The nets of the worst setup paths at the slow corner, each with its pin
# capacitance there. Clock nets are not on these paths.
set path_count $::env(FILL_BASIS_PATHS)
set paths {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack] {
  lappend paths [list [get_property $path slack] $path]
}
set paths [lrange [lsort -real -index 0 $paths] 0 [expr {$path_count - 1}]]
if {[llength $paths] < $path_count} {
  fail "only [llength $paths] setup paths found"
}

set number {[0-9.]+(?:e[+-]?[0-9]+)?}
set capacitances [dict create]
set out [open $results/$name.sample.tsv w]
puts $out "path\tslack_ns\tnet\tpin_cap_pf\twire_cap_pf"
set rank 0
foreach entry $paths {
  lassign $entry slack path
  incr rank
  set on_path {}
  foreach point [get_property $path points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net eq ""} continue
    set net_name [get_full_name $net]
    if {$net_name in $on_path} continue
    lappend on_path $net_name
    if {![dict exists $capacitances $net_name]} {
      report_net -scene slow -digits 6 $net_name > $reports/$name.net.rpt
      set file [open $reports/$name.net.rpt]
      set text [read $file]
      close $file
      if {![regexp "Pin capacitance: ($number)(?:-($number))?" $text -> low high] ||
          ![regexp "Wire capacitance: ($number)(?:-($number))?" $text -> wire_low wire_high]} {
        fail "no capacitance for $net_name"
      }
      dict set capacitances $net_name [list [expr {$high eq "" ? $low : $high}] \
        [expr {$wire_high eq "" ? $wire_low : $wire_high}]]
    }
    lassign [dict get $capacitances $net_name] pin_cap wire_cap
    puts $out [format "%d\t%.4f\t%s\t%s\t%s" $rank $slack $net_name $pin_cap $wire_cap]
  }
}
close $out
puts "sample: [dict size $capacitances] nets on the $path_count worst setup paths, slack [format %.3f [lindex $paths 0 0]] to [format %.3f [lindex $paths end 0]] ns"
