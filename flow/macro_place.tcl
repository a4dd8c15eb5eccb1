set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
# The core as the rows cover it, which can end a fraction of a row below the core area.
set core_left 1e9
set core_bottom 1e9
set core_right -1e9
set core_top -1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_left [expr {min($core_left, [$box xMin] / double($unit))}]
  set core_bottom [expr {min($core_bottom, [$box yMin] / double($unit))}]
  set core_right [expr {max($core_right, [$box xMax] / double($unit))}]
  set core_top [expr {max($core_top, [$box yMax] / double($unit))}]
}
set channel $::env(BANK_PIN_CHANNEL)
set spine $::env(BANK_SPINE)

# FIND THE MACROS
# Each kind by master and instance name, with the bank number taken from the name.
set kinds {
  comb {fakeram_256x128 {^g_bank\\?\[(\d+)\\?\]\.u_comb_ram\.u_macro$}}
  app  {fakeram_256x64  {^g_bank\\?\[(\d+)\\?\]\.u_app_ram\.u_macro$}}
  row  {fakeram_256x128 {^g_row\\?\[(\d+)\\?\]\.u_row_ram\.u_macro$}}
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set found 0
  dict for {kind pattern} $kinds {
    lassign $pattern master expression
    if {[[$inst getMaster] getName] eq $master && [regexp $expression [$inst getName] -> bank]} {
      if {[info exists macro($kind,$bank)]} { error "macro placement: two $kind macros for bank $bank" }
      set macro($kind,$bank) $inst
      set found 1
    }
  }
  if {!$found} { error "macro placement: [$inst getName] ([[$inst getMaster] getName]) has no place in the plan" }
}
foreach kind {comb app row} {
  for {set bank 0} {$bank < 8} {incr bank} {
    if {![info exists macro($kind,$bank)]} { error "macro placement: no $kind macro for bank $bank" }
  }
}

set width [expr {[[$macro(comb,0) getMaster] getWidth] / double($unit)}]
set comb_height [expr {[[$macro(comb,0) getMaster] getHeight] / double($unit)}]
set app_height [expr {[[$macro(app,0) getMaster] getHeight] / double($unit)}]
set row_height [expr {[[$macro(row,0) getMaster] getHeight] / double($unit)}]
set pair_width [expr {2 * $width + $channel}]
set core [list $core_left $core_bottom $core_right $core_top]
set track [expr {[[[[ord::get_db] getTech] findLayer M4] getPitch] / double($unit)}]

# The pins of every macro lie on its left edge. In a facing pair the west column is mirrored about the
# vertical axis, so both columns face the channel between them. place_macro moves a macro onto the
# M4 tracks and may push it past the core by a fraction of a track; it then goes one track inward.
proc place_column_macro {inst x y column flipped core track} {
  lassign $core left bottom right top
  set orient [dict get {west,0 MY east,0 R0 west,1 R180 east,1 MX} $column,$flipped]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  for {set try 0} {$try < 4} {incr try} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    set over_top [expr {[$box yMax] / double($unit) - $top}]
    set over_right [expr {[$box xMax] / double($unit) - $right}]
    if {$over_top <= 1e-6 && $over_right <= 1e-6} break
    if {$over_top > 1e-6} { set y [expr {$y - $track}] }
    if {$over_right > 1e-6} { set x [expr {$x - $track}] }
  }
  $inst setPlacementStatus LOCKED
}

# BANK ARRAY
# North centre, four facing pairs abutted back to back. The combining row is flipped so that its
# control pins face the spine, and the APP row stands upright with its control pins at the top.
set array_left [expr {($core_left + $core_right - 4 * $pair_width) / 2}]
set comb_y [expr {$core_top - $comb_height}]
set app_y [expr {$comb_y - $spine - $app_height}]
for {set bank 0} {$bank < 8} {incr bank} {
  set pair [expr {$bank / 2}]
  set column [expr {$bank % 2 ? "east" : "west"}]
  set x [expr {$array_left + $pair * $pair_width + ($bank % 2) * ($width + $channel)}]
  place_column_macro $macro(comb,$bank) $x $comb_y $column 1 $core $track
  place_column_macro $macro(app,$bank) $x $app_y $column 0 $core $track
}

# ROW-STATE STACKS
# Banks 0 to 3 against the west edge and 4 to 7 against the east edge, from the south edge up. The upper
# pair is flipped, so the control pins of all four meet at the middle of the stack.
for {set bank 0} {$bank < 8} {incr bank} {
  set stack_left [expr {$bank < 4 ? $core_left : $core_right - $pair_width}]
  set column [expr {$bank % 2 ? "east" : "west"}]
  set level [expr {($bank % 4) / 2}]
  set x [expr {$stack_left + ($bank % 2) * ($width + $channel)}]
  set y [expr {$core_bottom + $level * $row_height}]
  place_column_macro $macro(row,$bank) $x $y $column $level $core $track
  # The upper macro snaps onto the M4 tracks a fraction of a track above the lower one. Their M4
  # obstructions are wide metal, so a gap under the wide-metal spacing is a routing violation. Such a
  # gap grows by a track.
  if {$level == 1} {
    set macro_width [[$macro(row,$bank) getMaster] getWidth]
    set m4 [[[ord::get_db] getTech] findLayer M4]
    set m4_spacing [expr {[$m4 getSpacing $macro_width $macro_width] / double($unit)}]
    set below [expr {[[$macro(row,[expr {$bank - 2}]) getBBox] yMax] / double($unit)}]
    set gap [expr {[[$macro(row,$bank) getBBox] yMin] / double($unit) - $below}]
    if {$gap > 1e-6 && $gap < $m4_spacing} {
      place_column_macro $macro(row,$bank) $x [expr {$y + $track}] $column $level $core $track
      set gap [expr {[[$macro(row,$bank) getBBox] yMin] / double($unit) - $below}]
    }
    if {$gap < -1e-6 || ($gap > 1e-6 && $gap < $m4_spacing)} {
      error "macro placement: row-state macros of bank [expr {$bank - 2}] and $bank stand $gap um apart"
    }
    puts "macro placement: row-state banks [expr {$bank - 2}] and $bank stand [format %.3f $gap] um apart"
  }
}

# CLEARANCE
# Rows between the stacks and the bank array must stay wide enough for taps.
set stack_top [expr {$core_bottom + 2 * $row_height}]
if {$app_y < $stack_top} {
  set gap [expr {$array_left - ($core_left + $pair_width)}]
  if {$gap < 14.0} { error "macro placement: only $gap um between the row-state stacks and the bank array" }
}
