# Placement picture

# Cell density in 5 um bins runs from black (empty) through blue to red (full). Macros
# are grey, their keep-outs dark grey and the signal pins white.

foreach variable {ODB PNG} {
  if {![info exists ::env($variable)]} {
    error "image: set $variable"
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set bin 5.0
set halo 10.0
set width [expr {int(ceil([$die dx] / $scale / $bin))}]
set height [expr {int(ceil([$die dy] / $scale / $bin))}]

# Sum cell area per bin
set area [lrepeat [expr {$width * $height}] 0.0]
set kind [lrepeat [expr {$width * $height}] 0]
proc bins {box grow} {
  global scale bin width height
  set x1 [expr {max(0, int(floor(([$box xMin] / $scale - $grow) / $bin)))}]
  set y1 [expr {max(0, int(floor(([$box yMin] / $scale - $grow) / $bin)))}]
  set x2 [expr {min($width - 1, int(floor(([$box xMax] / $scale + $grow - 0.001) / $bin)))}]
  set y2 [expr {min($height - 1, int(floor(([$box yMax] / $scale + $grow - 0.001) / $bin)))}]
  return [list $x1 $y1 $x2 $y2]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    foreach {grow value} [list $halo 1 0.0 2] {
      lassign [bins $box $grow] x1 y1 x2 y2
      for {set y $y1} {$y <= $y2} {incr y} {
        for {set x $x1} {$x <= $x2} {incr x} {
          lset kind [expr {$y * $width + $x}] $value
        }
      }
    }
    continue
  }
  if {![$inst isPlaced] || [regexp {__(fill|decap)} [[$inst getMaster] getName]]} continue
  set index [expr {int([$box yMin] / $scale / $bin) * $width + int([$box xMin] / $scale / $bin)}]
  lset area $index [expr {[lindex $area $index] + [$box getDX] * [$box getDY] / $scale / $scale}]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      lassign [bins $box 0.0] x1 y1
      lset kind [expr {$y1 * $width + $x1}] 3
    }
  }
}

# Colour each bin, north at the top
set full [expr {$bin * $bin}]
set rows {}
for {set y [expr {$height - 1}]} {$y >= 0} {incr y -1} {
  set row [binary format c 0]
  for {set x 0} {$x < $width} {incr x} {
    set index [expr {$y * $width + $x}]
    switch [lindex $kind $index] {
      1 { set rgb {60 60 60} }
      2 { set rgb {150 150 150} }
      3 { set rgb {255 255 255} }
      default {
        set density [expr {min(1.0, [lindex $area $index] / $full)}]
        if {$density == 0} {
          set rgb {0 0 0}
        } else {
          set rgb [list [expr {int(255 * $density)}] [expr {int(80 * (1 - abs(2 * $density - 1)))}] [expr {int(255 * (1 - $density))}]]
        }
      }
    }
    append row [binary format ccc {*}$rgb]
  }
  append rows $row
}

# Write the PNG
proc chunk {type data} {
  set crc [zlib crc32 $type$data]
  return [binary format I [string length $data]]$type$data[binary format I $crc]
}
set png [binary format H* 89504e470d0a1a0a]
append png [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
append png [chunk IDAT [zlib compress $rows]]
append png [chunk IEND ""]
file mkdir [file dirname $::env(PNG)]
set channel [open $::env(PNG) wb]
puts -nonewline $channel $png
close $channel
puts "image: wrote $::env(PNG) ($width x $height)"
