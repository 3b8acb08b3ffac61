set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# srams
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 8} {
  error "floorplan: expected 8 SRAMs, found [llength $srams]"
}
set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]

# two rows of four, centred in x, flush with the north and south core edges;
# each row is two facing pairs around a pin channel, and as the pins are on the
# macro's west edge the west macro of a pair is mirrored. The read data sit at
# the bottom of the macro, so the south row is flipped to face them north.
set halo $::env(DDRS_SRAM_HALO)
set channel $::env(DDRS_SRAM_CHANNEL)
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set core_centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set north_y [expr {double([$core yMax]) / $dbu - $sram_height}]
set south_y [expr {double([$core yMin]) / $dbu}]
set index 0
foreach {row y orientations gap} [list \
    north $north_y {MY R0 MY R0} 0.0 \
    south $south_y {R180 MX R180 MX} $::env(DDRS_CLOCK_GAP)] {
  set row_width [expr {4 * $sram_width + 2 * $channel + 4 * $halo + $gap}]
  set row_start [expr {$core_centre - $row_width / 2.0}]
  set offsets [list \
    $halo \
    [expr {$halo + $sram_width + $channel}] \
    [expr {3 * $halo + 2 * $sram_width + $channel + $gap}] \
    [expr {3 * $halo + 3 * $sram_width + 2 * $channel + $gap}]]
  foreach offset $offsets orientation $orientations {
    set x [expr {round(($row_start + $offset) / $site_width) * $site_width}]
    set name [lindex $srams $index]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "floorplan: %s row, %s at (%.3f, %.3f) %s" $row $name $x $y $orientation]
    incr index
  }
  set row_edge($row) [list $row_start [expr {$row_start + $row_width}]]
}

# pins
proc track_position {tracks position} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $position) < abs($best - $position)} {
      set best $track
    }
  }
  return $best
}

proc bus {names} {
  set ports {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $name -> base high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend ports "$base\[$bit\]"
      }
    } else {
      lappend ports $name
    }
  }
  return $ports
}

proc place_edge_pins {block names layer_name edge start pitch} {
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  if {$edge eq "south"} {
    set tracks [$grid getGridX]
    set size [list 0.024 0.192]
  } else {
    set tracks [$grid getGridY]
    set size [list 0.192 0.024]
  }
  set position [expr {$start * $dbu}]
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "floorplan: no port $name"
    }
    set along [expr {[track_position $tracks $position] / double($dbu)}]
    switch $edge {
      south {set location [list $along 0.0]}
      west {set location [list 0.0 $along]}
      east {set location [list [expr {[$die xMax] / double($dbu)}] $along]}
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $pitch * $dbu}]
  }
}

# input stream west, output stream east, both centred in y
set die_height [expr {double([$die yMax]) / $dbu}]
set stream_pitch 0.576
set input_stream [bus {s_axis_tvalid s_axis_tdata[23:0]}]
set output_stream [bus {m_axis_tvalid m_axis_tdata[23:0]}]
set stream_start [expr {($die_height - [llength $input_stream] * $stream_pitch) / 2.0}]
place_edge_pins $block $input_stream M4 west $stream_start $stream_pitch
place_edge_pins $block $output_stream M4 east $stream_start $stream_pitch

# clock and epoch in the cell-free gap of the south SRAM row
set clock_x [expr {double([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
place_edge_pins $block {clk} M5 south $clock_x 1.0
place_edge_pins $block {epoch} M5 south [expr {$clock_x - 2.4}] 1.0

# control, resets and scan under the west strip, axil_clk amid the AXI4-Lite pins
set south_pins [bus {
  scan_in[15:0] scan_en scan_out[15:0] rst_n axil_rst_n
  s_axil_awvalid s_axil_awready s_axil_awaddr[11:0]
  s_axil_wvalid s_axil_wready s_axil_wdata[31:0] s_axil_wstrb[3:0]
  s_axil_bvalid s_axil_bready s_axil_bresp[1:0]
  axil_clk
  s_axil_arvalid s_axil_arready s_axil_araddr[11:0]
  s_axil_rvalid s_axil_rready s_axil_rdata[31:0] s_axil_rresp[1:0]}]
set span_start [expr {double([$core xMin]) / $dbu + 1.0}]
set span_end [expr {[lindex $row_edge(south) 0] - 1.0}]
set south_pitch [expr {floor(($span_end - $span_start) / [llength $south_pins] / 0.048) * 0.048}]
if {$south_pitch < 0.096} {
  error "floorplan: [llength $south_pins] south pins do not fit under the west strip"
}
place_edge_pins $block $south_pins M5 south $span_start $south_pitch

# the pin placer of the place stage moves every port that is not fixed
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose]} {
  error "floorplan: ports not fixed in place: $loose"
}
