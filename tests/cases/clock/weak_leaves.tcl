# Deliberate bad input: every leaf buffer of the clk tree swapped for BUFx2, which must break the
# insertion-delay or skew limit
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    replace_cell $inst BUFx2_ASAP7_75t_L
    incr count
  }
}
puts "weak_leaves: $count leaf buffers swapped for BUFx2"
