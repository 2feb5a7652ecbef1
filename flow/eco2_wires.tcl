# Wire shapes of a net, compared between databases

# Each segment, via and patch of a net's wire, on the layer it lies on (a via on its top layer), in a sorted list
# that does not depend on the order in which the router wrote the wire.
proc wire_items {net} {
  set items {}
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          lappend items [list [[$via getTopLayer] getName] via [$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          lappend items [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    return [lsort $items]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        lappend items [list [[$decoder getLayer] getName] {*}[lsort -integer -index 0 [lsort -integer -index 1 [list $previous $point]]]]
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lappend items [list [[$via getTopLayer] getName] via [$via getName] {*}$previous]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      lappend items [list [[$via getTopLayer] getName] via [$via getName] {*}$previous]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend items [list [[$decoder getLayer] getName] rect {*}$previous {*}[$decoder getRect]]
    }
  }
  $decoder -delete
  return [lsort $items]
}

# The items on the layers from the given routing level up
proc upper_items {items level} {
  set tech [ord::get_db_tech]
  set upper {}
  foreach item $items {
    if {[[$tech findLayer [lindex $item 0]] getRoutingLevel] >= $level} {
      lappend upper $item
    }
  }
  return $upper
}

# Every net's wire as two checksums, of all its items and of those from the given level up
proc wire_signatures {level} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set items [wire_items $net]
    dict set signatures [$net getName] [list [zlib crc32 $items] [zlib crc32 [upper_items $items $level]]]
  }
  return $signatures
}
