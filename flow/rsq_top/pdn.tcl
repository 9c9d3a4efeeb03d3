# Power grid

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# find the partitions' centre lines and the channels outside them
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set core_left [ord::dbu_to_microns [$core xMin]]
set die_centre [expr {($die_left + $die_right) / 2.0}]
set centres {}
set outer_left $die_right
set outer_right $die_left
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend centres [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
  set outer_left [expr {min($outer_left, [ord::dbu_to_microns [$box xMin]])}]
  set outer_right [expr {max($outer_right, [ord::dbu_to_microns [$box xMax]])}]
}
set centres [lsort -real -unique [lmap x $centres {format %.3f $x}]]
if {[llength $centres] != 2} {
  error "pdn: partitions stand in [llength $centres] columns, expected two"
}

# The die mesh repeats at a pitch that puts a VDD and VSS pair on the die's
# centre line and on each column's centre line, where the drop analysis
# draws a partition's current from its M6 straps. 22 pitches span the 60.9
# um from the die's centre to a column's.
set pairs [expr {round(($die_centre - [lindex $centres 0]) / 2.75)}]
set mesh_pitch [expr {round(($die_centre - [lindex $centres 0]) / $pairs * 1000.0) / 1000.0}]
set first_centre [expr {$die_centre - $mesh_pitch * floor(($die_centre - $die_left - 2.0) / $mesh_pitch)}]
puts [format "pdn: column centres %s um, mesh pitch %.3f um, first pair at %.3f um" $centres $mesh_pitch $first_centre]

# spine and channel rails and straps
# M5 and M6 straps stand only outside the partitions, which block M1 to M6.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Give each outer channel's rows an M5 and an M7 pair, mirrored about the
# die's centre line. The M5 pattern has a pair in the west channel's rows
# and none in the east's, and the mesh pitch misses both channels.
set halo $::env(MACRO_ROWS_HALO_X)
set channel_left [expr {$core_left}]
set channel_right [expr {$outer_left - $halo}]
set wide [expr {$die_right - $die_left}]
set west_m5 [expr {$core_left + 0.300}]
set east_m5 [expr {$die_right - ($west_m5 - $die_left) - 0.312}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $wide -offset [expr {$east_m5 - $core_left}]
set west_m7 [expr {($channel_left + $channel_right) / 2.0 - 0.338}]
set east_m7 [expr {$die_right - ($west_m7 - $die_left) - 0.676}]
foreach x [list $west_m7 $east_m7] {
  add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.1 -pitch $wide -offset [expr {$x - $core_left}]
}

# die mesh
# Each pair is two 0.544 um straps 0.312 um apart on M7, the widest that M7
# takes, and 1 um straps 0.35 um apart on M8 and M9, which carry no signals.
# The design plan (Power) derives them from the partitions' current.
set m7_width 0.544
set m7_spacing 0.312
set top_width 1.0
set top_spacing 0.35

# Centre each pair on its line, so that both rails land 0.428 um from a
# partition's strap midpoints and the rails are mirror images. The offset
# names the first strap's centre: counted as its edge in release 1.4, it put
# every M7 pair 0.272 um and every M9 pair 0.5 um west of its line, with VDD
# landing 0.16 um and VSS 0.70 um from the midpoints.
set m7_offset [expr {$first_centre - ($m7_width + $m7_spacing) / 2.0 - $core_left}]
set m9_offset [expr {$first_centre - ($top_width + $top_spacing) / 2.0 - $core_left}]
# The dense M7 pairs stand over the partitions only, where they carry each
# partition's current from M8 to its M6 straps. In the spine they carry only
# the spine's own current, and at the mesh pitch they took 39% of M7 there,
# where the head AND-OR chain's long vertical nets run (run T6). The spine
# keeps every fourth pair, the one on the die's centre line among them.
set spine_step 4
set pairs_total [expr {int(floor(($die_right - 2.0 - $first_centre) / $mesh_pitch)) + 1}]
set centre_index [expr {round(($die_centre - $first_centre) / $mesh_pitch)}]
set column_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set key [format %.3f [expr {($x0 + $x1) / 2.0}]]
  if {[dict exists $column_boxes $key]} {
    lassign [dict get $column_boxes $key] c0 c1
    set x0 [expr {min($x0, $c0)}]
    set x1 [expr {max($x1, $c1)}]
  }
  dict set column_boxes $key [list $x0 $x1]
}
set m7_pairs {}
set half_pair [expr {$m7_width + $m7_spacing / 2.0}]
for {set k 0} {$k < $pairs_total} {incr k} {
  set centre [expr {$first_centre + $k * $mesh_pitch}]
  set keep [expr {($k - $centre_index) % $spine_step == 0}]
  dict for {key box} $column_boxes {
    lassign $box x0 x1
    if {$centre - $half_pair >= $x0 && $centre + $half_pair <= $x1} {
      set keep 1
    }
  }
  if {$keep} {
    lappend m7_pairs $k
  }
}
# one call for each run of pairs at one pitch
set runs {}
set start ""
set previous ""
set step ""
foreach k $m7_pairs {
  if {$start eq ""} {
    set start $k
    set previous $k
    set step ""
    continue
  }
  set gap [expr {$k - $previous}]
  if {$step eq "" || $gap == $step} {
    set step $gap
    set previous $k
    continue
  }
  lappend runs [list $start $previous $step]
  set start $k
  set previous $k
  set step ""
}
lappend runs [list $start $previous $step]
set m7_count 0
foreach run $runs {
  lassign $run first last step
  if {$step eq ""} {
    set step 1
  }
  set count [expr {($last - $first) / $step + 1}]
  incr m7_count $count
  set offset [expr {$m7_offset + $first * $mesh_pitch}]
  add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch [expr {$step * $mesh_pitch}] -offset $offset -number_of_straps $count
}
puts [format "pdn: %d of %d M7 pairs, in %d runs, every %dth in the spine" \
  $m7_count $pairs_total [llength $runs] $spine_step]
add_pdn_stripe -grid top -layer M8 -width $top_width -spacing $top_spacing -pitch 2.7 -offset 1.35
add_pdn_stripe -grid top -layer M9 -width $top_width -spacing $top_spacing -pitch $mesh_pitch -offset $m9_offset

# vias
# The cut pitches on M6 to M7 and M8 to M9 keep pdngen's via arrays within the
# kit's cut spacing, which its default arrays break above M6.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# Each partition brings its supply on M6 straps that run across its full
# width, so the M7 mesh lands on them in either orientation.
define_pdn_grid -name partition -macro -cells rsq_link -voltage_domains CORE \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
