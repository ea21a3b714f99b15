lassign $argv mode table

# UNITS
# Key, name in the plan, instance paths. A cell counts for the unit of the
# longest path that it lies under, so the configuration is taken out of the
# code select.
set units {
  input         {Input stage}             {u_input}
  labeler       {Labeler}                 {u_labeler}
  cluster_table {Open-cluster table}      {u_cluster_table}
  centroid      {Centroid and shape}      {u_centroid}
  code_select   {Code select}             {u_code_select}
  config        {Configuration}           {u_code_select/u_config}
  packer        {Packer}                  {u_packer}
  out_fifo      {Output FIFO}             {u_out_fifo}
  wrappers      {Reset and clock wrappers} {u_reset u_clock_mux}
}
set unit_modules {
  clenc_input clenc_labeler clenc_cluster_table clenc_centroid clenc_code_select
  clenc_config clenc_packer clenc_out_fifo clenc_reset clenc_clock_mux
}

# SYNTHESIS
# The flow's own script runs unchanged. For the count by unit, the unit
# modules are kept whole and everything below them is flattened into them.
if {$mode eq "units"} {
  rename read_rtl read_rtl_flat
  proc read_rtl {args} {
    set_keep_hierarchy $::unit_modules
    set ::units_kept 1
    read_rtl_flat {*}$args
  }
} elseif {$mode ne "flat"} {
  error "mode must be flat or units, not '$mode'"
}
source tools/synth.tcl

if {$mode eq "units" && ![info exists units_kept]} {
  error "the synthesis script no longer reads the RTL through read_rtl, so no unit was kept"
}

# COUNT
proc unit_of {name} {
  set best top
  set best_length 0
  foreach {key label paths} $::units {
    foreach path $paths {
      set length [string length $path]
      if {[string match $path/* $name] && $length > $best_length} {
        set best $key
        set best_length $length
      }
    }
  }
  return $best
}

set registers {}
foreach cell [all_registers -cells -edge_triggered] {
  dict set registers [get_full_name $cell] 1
}

foreach {key label paths} [list {*}$units top {} {} flat {} {}] {
  foreach figure {cells flops area macros macro_area} {
    set total($key,$figure) 0
  }
}

foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set key [expr {$mode eq "flat" ? "flat" : [unit_of $name]}]
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    incr total($key,macros)
    set total($key,macro_area) [expr {$total($key,macro_area) + $area}]
    continue
  }
  incr total($key,cells)
  set total($key,area) [expr {$total($key,area) + $area}]
  if {[dict exists $registers $name]} {
    incr total($key,flops)
  }
}

# TABLE
proc row {channel key label paths} {
  upvar #0 total total
  puts $channel [join [list $key $label $paths $total($key,cells) $total($key,flops) \
    [format %.1f $total($key,area)] $total($key,macros) [format %.1f $total($key,macro_area)]] "\t"]
}

set channel [open $table w]
puts $channel [join {key unit instances cells flops area_um2 macros macro_area_um2} "\t"]
if {$mode eq "flat"} {
  row $channel flat {Flat synthesis} {}
} else {
  foreach {key label paths} $units {
    row $channel $key $label [join $paths " "]
  }
  row $channel top {Top level} {}
}
close $channel
