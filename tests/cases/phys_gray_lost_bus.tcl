# Gray bus whose synchronizer lost its wrapper names

# Rename the first stages of one transmit FIFO synchronizer
set lost 0
foreach lost_inst [[ord::get_db_block] getInsts] {
  if {[string match {*g_tx\[4\].u_tx_fifo.u_write_gray_sync.*stage1*} [string map {\\ {}} [$lost_inst getName]]]} {
    $lost_inst rename "lost_first_stage_$lost"
    incr lost
  }
}
if {$lost != 4} {
  error "case: $lost first stages renamed, not 4"
}
puts "case: $lost first stages renamed"
