# Trunk wires back as routing
foreach entry $::trunk_held {
  release_net $entry
}
puts "trunk_release: [llength $::trunk_held] trunk nets released"
