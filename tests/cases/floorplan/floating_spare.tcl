# Deliberate bad input: take one spare gate's input off its tie cell
# The gate and the tie net are dont_touch, so both flags are cleared for the edit and then set again.
foreach inst [$block getInsts] {
  if {[string match spare_*_nand2_* [$inst getName]]} {
    set pin [$inst findITerm B]
    $inst setDoNotTouch 0
    [$pin getNet] setDoNotTouch 0
    set net [$pin getNet]
    $pin disconnect
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    puts "floating_spare: [$inst getName]/B disconnected"
    break
  }
}
