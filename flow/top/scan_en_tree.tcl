# Scan enable tree

# Return the nets of the scan enable tree and the input pins on them, from the port through its buffers
proc scan_en_tree {} {
  set block [ord::get_db_block]
  set nets {}
  set pins {}
  set queue [list [[$block findBTerm scan_en] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lappend pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $nets $pins]
}
