# Deliberate bad input: every SRAM clock buffer swapped for BUFx2, which must break the clock slew limit
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_clock_buffer [$inst getName]]} {
    replace_cell [get_cells [$inst getName]] BUFx2_ASAP7_75t_L
    incr count
  }
}
puts "weak_sram_buffers: $count SRAM clock buffers swapped for BUFx2"
if {$count != 14} {
  error "weak_sram_buffers: expected 14 SRAM clock buffers, found $count"
}
