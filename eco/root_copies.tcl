# Moves the loads of each copy of a column root onto the root's net before
# the mask goes in; the copy keeps its place and inputs with its output
# open. Sourced by the ECO stage in place of its check for copies, after
# the roots are found, on a base whose repairs copied roots.
set copied 0
dict for {column root} $roots {
  set net [lindex $root 0]
  set driver [[$net getFirstOutput] getInst]
  foreach copy [root_copies $driver] {
    set copy_output [$copy findITerm [expr {[$copy findITerm X] ne "NULL" ? "X" : "Y"}]]
    set copy_net [$copy_output getNet]
    foreach iterm [$copy_net getITerms] {
      if {![$iterm isInputSignal]} continue
      attach [$iterm getInst] [[$iterm getMTerm] getName] $net
      incr copied
    }
    $copy_output disconnect
    dict unset touched $copy_net
    odb::dbNet_destroy $copy_net
    puts [format "column %d: the loads of %s, a copy of the root %s, move onto the root's net" \
      $column [$copy getName] [$driver getName]]
  }
}
puts "loads moved from copies of column roots: $copied"
