# Global routing preparation

# Take the tree builder's double-spacing rule off the clock nets. Held to M6 and M7, whose straps
# already take a third of the tracks, the wide clock nets overflowed the global router.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "route_pre: non-default rule taken off $cleared nets"
