# Deliberate bad input: take one flop off its VDD net
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "open_supply: [$inst getName]/VDD disconnected"
    break
  }
}
