set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 tracks; every third one from the die's west edge is reserved once the
# grid is built, because pdngen drops any via stack near an obstruction
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]

# the M5 straps come in pairs 0.192 um apart at a pitch of 5.376 um, both
# multiples of three M7 tracks, and the first one is centred on the first free
# track that is followed by a reserved one. Every strap of either net is then
# centred on such a track, and the stacks up to the M8 mesh are one via wide on
# it, clear of the reserved tracks. A stripe offset counts to the strap's centre.
set strap_width 0.12
set index 0
foreach x $m7_tracks {
  if {$x > [$core xMin] + $dbu && ($index + 1) % 3 == 0} {
    set first_strap $x
    break
  }
  incr index
}
set m5_offset [expr {double($first_strap - [$core xMin]) / $dbu}]

# M8 straps lie between the M6 pairs, so that the stacks pass M6 clear of the
# other net. Each M8 strap is centred on an M6 track: the stack from M5 to M8
# is then one cut of V5, V6 and V7 on one line, and the M7 pad of the V6 cut
# gives the V7 cut its 11 nm end enclosure (V7.M7.EN.1 in the kit's rule
# deck). The M8 pitch is 168 M6 tracks (10.752 um), and the first strap is
# centred on the first M6 track at least 2.0 um above the core's south edge.
# The M6 pairs take the same pitch: at any other pitch they drift against the
# M8 straps, and pdngen leaves out every stack whose M6 pad would come near
# the other net's M6 strap.
set m6_offset 0.513
set m6_tracks [[$block findTrackGrid [$tech findLayer M6]] getGridY]
set m6_track_pitch [expr {[lindex $m6_tracks 1] - [lindex $m6_tracks 0]}]
foreach y $m6_tracks {
  if {$y >= [$core yMin] + round(($m6_offset + 1.5) * $dbu)} {
    set m8_first $y
    break
  }
}
set m8_pitch [expr {168.0 * $m6_track_pitch / $dbu}]
set m8_offset [expr {double($m8_first - [$core yMin]) / $dbu}]

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch 5.376 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m8_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width 1.0 -spacing [expr {$m8_pitch / 2 - 1.0}] -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -max_rows 1 -ongrid {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the core M5 straps cross the SRAMs and pick up their M4 rails
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo [lrepeat 4 $::env(DDRS_SRAM_HALO)]
add_pdn_connect -grid sram -layers {M4 M5}
