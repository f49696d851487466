# Net changes

# Describe a net by its pins, their cells' places, orientations and masters
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
      [$inst getOrient] [[$inst getMaster] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Note the signature of every signal net of a block
proc net_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set signatures [$net getName] [net_signature $net]
    }
  }
  return $signatures
}

# Remove a net's wires
proc destroy_wire { net } {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# Remove the wires of every signal net whose pins changed or moved
# Returns the names of those nets, new nets among them.
proc clear_changed_wires { block signatures } {
  set changed {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $signatures $name] || [dict get $signatures $name] != [net_signature $net] } {
      lappend changed $name
      destroy_wire $net
    }
  }
  return $changed
}
