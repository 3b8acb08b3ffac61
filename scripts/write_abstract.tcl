read_db $::env(DDRS_ODB)

# the writer's output goes to a side file, so that a failed rewrite leaves no abstract behind
set bloated $::env(DDRS_LEF).bloated
write_abstract_lef -bloat_occupied_layers $bloated

# M7 obstruction: the die less a strip on every reserved track
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]

# a strip of width plus twice the spacing (0.096 um) holds one minimum wire clear of the block's own M7
set half_strip [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set edges [list [$die xMin]]
set index 0
foreach track [[$block findTrackGrid $m7] getGridX] {
  if {$index % 3 == 0} {
    lappend edges [expr {$track - $half_strip}] [expr {$track + $half_strip}]
  }
  incr index
}
lappend edges [$die xMax]

# the obstruction is given the width of the blocked wires, because the kit's
# spacing table asks 0.072 um from any shape wider than 0.032 um
set y_low [expr {double([$die yMin]) / $dbu}]
set y_high [expr {double([$die yMax]) / $dbu}]
set obstruction "    LAYER M7 DESIGNRULEWIDTH [expr {double([$m7 getWidth]) / $dbu}] ;\n"
foreach {left right} $edges {
  if {$right > $left} {
    append obstruction "     RECT  [expr {double($left) / $dbu}] $y_low [expr {double($right) / $dbu}] $y_high ;\n"
  }
}

# the writer covers every occupied layer with one rectangle, so exactly one M7
# entry is expected after the single OBS statement
set channel [open $bloated]
set lef [read $channel]
close $channel
set start [string first "\n  OBS\n" $lef]
if {$start < 0 || [string last "\n  OBS\n" $lef] != $start
    || [regexp -all -start $start {\n    LAYER M7 ;\n} $lef] != 1} {
  error "write_abstract: no single M7 obstruction in $bloated"
}
regexp -indices -start $start {\n    LAYER M7 ;\n(?: +RECT [^\n]*\n)+} $lef range
set lef [string replace $lef [expr {[lindex $range 0] + 1}] [lindex $range 1] $obstruction]
set channel [open $::env(DDRS_LEF) w]
puts -nonewline $channel $lef
close $channel
file delete $bloated
puts "write_abstract: [expr {[llength $edges] / 2 - 1}] reserved M7 tracks left open in $::env(DDRS_LEF)"
