# PAD STRAPS ON THE GRID, ON A ROUTED DATABASE (run pass11 only)
# Remakes the core supply pads' straps of a routed database with the current
# flow/scripts/pad_straps.tcl, whose fingers and TopVia2 arrays lie on the
# kit's 5 nm grid. Run pass11 was laid out at commit 43e4ece, whose straps had
# edges off the grid; this patch was applied to its routed ECO database
# (eco/6_1_fill.odb) before report, GDS and sign-off. A layout made with the
# current flow has the straps on the grid from its floorplan and does not use
# it; the patch stays outside the build and CI.
#
#   PATCH_INPUT=in.odb PATCH_OUTPUT=out.odb openroad -exit -no_init scripts/patch_pad_straps_pass11.tcl
#
# The straps are the special wires that hold only TopMetal1 or TopMetal2
# stripes and pad_strap_via arrays, one wire a supply pad. Nothing else in the
# database is touched: they lie between the pads and the core ring, above the
# signal layers.
foreach name {PATCH_INPUT PATCH_OUTPUT} {
  if {![info exists ::env($name)]} { error "patch pad straps: $name is not set" }
}
read_db $::env(PATCH_INPUT)
set block [ord::get_db_block]

proc strap_wire {swire} {
  set boxes [$swire getWires]
  if {[llength $boxes] == 0 || [llength $boxes] > 16} { return 0 }
  foreach box $boxes {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL" || $via eq "" || ![string match pad_strap_via_* [$via getName]]} { return 0 }
    } elseif {[[$box getTechLayer] getName] ni {TopMetal1 TopMetal2} || [$box getWireShapeType] ne "STRIPE"} {
      return 0
    }
  }
  return 1
}

# Counts the top-metal and TopVia2 shapes of VDD and VSS with an edge off the
# kit's grid, and fails on any.
proc grid_check {block} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set off 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL" || $via eq ""} continue
          if {[[$via getTopLayer] getName] ne "TopMetal2"} continue
        } elseif {[[$box getTechLayer] getName] ni {TopMetal1 TopMetal2}} {
          continue
        }
        foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          if {$edge % $grid} { incr off; break }
        }
      }
    }
  }
  puts "patch pad straps: $off top-metal or TopVia2 shapes of VDD and VSS off the $grid grid"
  if {$off} { error "patch pad straps: shapes off the grid" }
}

# PATCH_CHECK_ONLY=1 checks the input database and writes nothing.
if {[info exists ::env(PATCH_CHECK_ONLY)] && $::env(PATCH_CHECK_ONLY)} {
  grid_check $block
  exit
}

set removed 0
set pads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_IOPadVdd sg13g2_IOPadVss}} { incr pads }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    if {[strap_wire $swire]} {
      odb::dbSWire_destroy $swire
      incr removed
    }
  }
}
puts "patch pad straps: removed $removed strap wires of $pads core supply pads"
if {$removed != $pads} { error "patch pad straps: $removed strap wires for $pads pads" }

source [file join [file dirname [info script]] .. flow scripts pad_straps.tcl]
if {$made != $pads} { error "patch pad straps: made $made of $pads" }

grid_check $block
write_db $::env(PATCH_OUTPUT)
puts "patch pad straps: wrote $::env(PATCH_OUTPUT)"
