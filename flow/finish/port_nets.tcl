# Port net names

# Rename inner nets that carry a port's name but not its pin
# Port buffers leave the old port net inside, still named like the port. The netlist writer renames such a net
# and the parasitics keep the old name, so flat timing would find that net without parasitics.
proc rename_port_named_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL" || [$bterm getNet] eq $net} {
      continue
    }
    $net rename "[$net getName]_inner"
    incr renamed
  }
  puts "renamed $renamed inner nets that carried a port's name"
}
