# Held nets
# A held net becomes a special net whose wire is copied into special boxes, so that the router takes it
# as fixed metal and opens no worker where only held nets run. Boxes get a shape type other than NONE,
# which the router reads without an end extension, and an even width, which it needs to find the centre.
proc hold_box {swire layer x1 y1 x2 y2} {
  if {$x2 - $x1 >= $y2 - $y1} {
    if {($y2 - $y1) % 2} {
      incr y2
    }
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE 1
  } else {
    if {($x2 - $x1) % 2} {
      incr x2
    }
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE 2
  }
}

proc hold_net {net} {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isConnectedToTerm] [$guide isJumper]]
  }
  $net clearGuides
  set wire [$net getWire]
  set swire ""
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::wire_path]} {
      while {[$::path_iterator getNextShape $::path_shape]} {
        set shape [$::path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [$::path_shape cget -point]
          odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
        } else {
          hold_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }

    # Copy the patches too. The path iterator skips them and the decoder gives no rectangle in Tcl, so
    # the offsets come from the raw operands and the origin and layer from the decoder.
    set patches {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      if {([$wire getOpcode $i] & 31) == 14} {
        lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
          [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
        incr i 3
      }
    }
    if {[llength $patches] > 0} {
      $::decoder begin $wire
      while {[set op [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op <= $odb::dbWireDecoder_VWIRE} {
          set layer [$::decoder getLayer]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
          lassign [$::decoder getPoint] x y
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
          set via [expr {$op == $odb::dbWireDecoder_VIA ? [$::decoder getVia] : [$::decoder getTechVia]}]
          set layer [expr {$layer eq [$via getTopLayer] ? [$via getBottomLayer] : [$via getTopLayer]}]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
          set patches [lassign $patches patch]
          lassign $patch dx1 dy1 dx2 dy2
          hold_box $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]
        }
      }
    }
    $wire detach
  }
  $net setSpecial
  return [list $net $wire $swire $guides]
}

proc release_net {held} {
  lassign $held net wire swire guides
  if {$swire ne ""} {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {$wire ne "NULL"} {
    $wire attach $net
  }
  foreach guide $guides {
    lassign $guide layer via_layer box congested to_term jumper
    set created [odb::dbGuide_create $net $layer $via_layer $box $congested]
    if {$to_term} {
      $created setIsConnectedToTerm 1
    }
    if {$jumper} {
      $created setIsJumper 1
    }
  }
}

# Pin access
# Clear the pin access of the input, every slot of it, before a detailed route. A new cell has none, and
# the router then crashes writing its own back (dbITerm::setAccessPoint).
proc clear_pin_access {block} {
  set masters {}
  set slots 0
  foreach inst [$block getInsts] {
    set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
    dict set masters [$inst getMaster] 1
    $inst setPinAccessIdx -1
  }
  foreach master [dict keys $masters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set slot 0} {$slot < $slots} {incr slot} {
          $mpin clearPinAccess $slot
        }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

set ::path_iterator [odb::dbWirePathItr]
set ::wire_path [odb::dbWirePath]
set ::path_shape [odb::dbWirePathShape]
set ::decoder [odb::dbWireDecoder]
