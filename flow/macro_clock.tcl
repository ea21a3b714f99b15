source [file join [file dirname [info script]] common.tcl]

load_corners final
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $results/final.slow.spef
read_spef -corner fast $results/final.fast.spef

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

proc rise_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no rising clk edge at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc pin_slew {pin corner} {
  with_output_to_variable text { report_slews -scenes $corner $pin }
  if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> early late]} {
    fail "no slew at [get_full_name $pin] at the $corner corner"
  }
  return $late
}

proc worst_slack {pins delay corner} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -to $pins -group_path_count 1]
  if {![llength $paths]} {
    fail "no $delay path to [llength $pins] macro pins at the $corner corner"
  }
  return [get_property [lindex $paths 0] slack]
}

proc center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# MACRO CLOCKS
# Each macro's clock net is driven by its pair's own buffer. Above that
# buffer, the branch's first buffer (if any) hangs on the feeding tree net.
set register_arrival [mean_clock_arrival clk slow]
set out [open $reports/final.macro_clock.rpt w]
puts $out [format "registers at %.3f ns (slow corner, extracted)" $register_arrival]
puts $out [format "%-28s %-26s %6s %6s %6s %6s %6s %7s %7s %7s" \
  macro feed reach last lead "slew" "slew" setup hold read]
puts $out [format "%-28s %-26s %6s %6s %6s %6s %6s %7s %7s %7s" \
  "" "" um um ns slow fast ns ns ns]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set clock_pins {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name in {A_CLK B_CLK}} {
      lappend clock_pins $iterm
    } elseif {[$iterm isInputSignal] && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend inputs [get_pins $name/$pin_name]
    }
  }
  set clock_net [[lindex $clock_pins 0] getNet]
  set buffer [[$clock_net getFirstOutput] getInst]
  set feed [[$buffer findITerm A] getNet]
  set feed_driver [[$feed getFirstOutput] getInst]
  if {[string match *_clock_buffer_* [$feed_driver getName]]} {
    set feed [[$feed_driver findITerm A] getNet]
    set feed_driver [[$feed getFirstOutput] getInst]
  }
  lassign [$feed_driver getLocation] fx fy
  lassign [$buffer getLocation] bx by
  set reach 0.0
  set last 0.0
  foreach iterm $clock_pins {
    lassign [center $iterm] px py
    set reach [expr {max($reach, [um [expr {abs($px - $fx) + abs($py - $fy)}]])}]
    set last [expr {max($last, [um [expr {abs($px - $bx) + abs($py - $by)}]])}]
  }
  set pin [get_pins $name/[[[lindex $clock_pins 0] getMTerm] getName]]
  set lead [expr {$register_arrival - [rise_arrival $pin slow]}]
  set read [lindex [find_timing_paths -path_delay max -scenes slow -from $pin -group_path_count 1] 0]
  puts $out [format "%-28s %-26s %6.0f %6.0f %6.3f %6.3f %6.3f %+7.3f %+7.3f %+7.3f" \
    $name [$feed getName] $reach $last $lead [pin_slew $pin slow] [pin_slew $pin fast] \
    [worst_slack $inputs max slow] [worst_slack $inputs min fast] [get_property $read slack]]
}
close $out
