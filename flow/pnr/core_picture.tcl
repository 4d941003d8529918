# ============================================================================
# core_picture.tcl
# Small PNG of the placed top, cell density by pixel
# ============================================================================

# save_image leaves out standard cells below about 800 pixels of width, and
# at that width the picture passes 500 kB. This draws the lanes, the banks,
# the cell density and the edge of the revision B strip on a 0.5 um pixel
# and writes the PNG with Tcl's own zlib, which keeps it near 30 kB.
set pixel 0.5
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set columns [expr {int(ceil([$die xMax] / double($dbu) / $pixel))}]
set rows    [expr {int(ceil([$die yMax] / double($dbu) / $pixel))}]
set strip_column [expr {int(0.96 * $columns)}]

# ============================================================================
# Cell area and block owner by pixel
# ============================================================================

array unset owner
array unset density
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind [expr {[$master getName] eq "spmv_lane" ? "lane" : "bank"}]
    set column_low  [expr {int([$box xMin] / double($dbu) / $pixel)}]
    set column_high [expr {int([$box xMax] / double($dbu) / $pixel) - 1}]
    set row_low     [expr {int([$box yMin] / double($dbu) / $pixel)}]
    set row_high    [expr {int([$box yMax] / double($dbu) / $pixel) - 1}]
    for {set row $row_low} {$row <= $row_high} {incr row} {
      for {set column $column_low} {$column <= $column_high} {incr column} {
        set owner($column,$row) $kind
      }
    }
    continue
  }
  set column [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $pixel)}]
  set row    [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $pixel)}]
  set area [expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
  if {[info exists density($column,$row)]} {
    set density($column,$row) [expr {$density($column,$row) + $area}]
  } else {
    set density($column,$row) $area
  }
}

# ============================================================================
# Image rows, north first
# ============================================================================

set colours [dict create \
  lane       [binary format c3 {143 184 222}] \
  bank       [binary format c3 {154 208 106}] \
  empty      [binary format c3 {24 24 28}] \
  strip_edge [binary format c3 {255 255 255}]]
set pixel_area [expr {$pixel * $pixel}]

set image ""
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  append image [binary format c 0]
  for {set column 0} {$column < $columns} {incr column} {
    if {[info exists owner($column,$row)]} {
      append image [dict get $colours $owner($column,$row)]
    } elseif {abs($column - $strip_column) <= 1 && $row % 8 < 4} {
      append image [dict get $colours strip_edge]
    } elseif {[info exists density($column,$row)]} {
      set level [expr {min(1.0, $density($column,$row) / $pixel_area)}]
      append image [binary format c3 [list \
        [expr {int(60 + 180 * $level)}] [expr {int(40 + 100 * $level)}] [expr {int(30 + 10 * $level)}]]]
    } else {
      append image [dict get $colours empty]
    }
  }
}

# ============================================================================
# PNG file
# ============================================================================

proc png_chunk {type data} {
  set crc [zlib crc32 "$type$data"]
  return [binary format Ia4a*I [string length $data] $type $data $crc]
}

set picture [open $build/reports/4_place.png wb]
puts -nonewline $picture [binary format H16 89504e470d0a1a0a]
puts -nonewline $picture [png_chunk IHDR [binary format IIccccc $columns $rows 8 2 0 0 0]]
puts -nonewline $picture [png_chunk IDAT [zlib compress $image 9]]
puts -nonewline $picture [png_chunk IEND ""]
close $picture
