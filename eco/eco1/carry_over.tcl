# ECO 1 database

# Carry the repaired block over unchanged
read_db $::env(ECO1_START)
set block [ord::get_db_block]
puts "eco1: [llength [$block getInsts]] instances and [llength [$block getNets]] nets carried over from $::env(ECO1_START)"
write_db $::env(ECO1_OUTPUT)
puts "eco1: wrote $::env(ECO1_OUTPUT)"
