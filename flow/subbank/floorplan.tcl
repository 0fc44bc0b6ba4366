set design_block [ord::get_db_block]

# outline
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# core edges after snapping to whole sites and rows
set core_box [$design_block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core_box xMin]]
set core_y0 [ord::dbu_to_microns [$core_box yMin]]
set core_x1 [ord::dbu_to_microns [$core_box xMax]]
set core_y1 [ord::dbu_to_microns [$core_box yMax]]

# macro sizes
set data_master [[ord::get_db] findMaster fakeram7_64x256]
set check_master [[ord::get_db] findMaster fakeram7_64x28]
set data_width [ord::dbu_to_microns [$data_master getWidth]]
set data_height [ord::dbu_to_microns [$data_master getHeight]]
set check_width [ord::dbu_to_microns [$check_master getWidth]]
set check_height [ord::dbu_to_microns [$check_master getHeight]]

# two stacks of facing pairs, each way A subarray mirrored west of its channel
# and way B east of it, so that bit i of both ways meets at one height
set left_channel [expr {$core_x1 - $core_x0 - 4 * $data_width - $right_channel}]
set stack_x(left,a) $core_x0
set stack_x(left,b) [expr {$core_x0 + $data_width + $left_channel}]
set stack_x(right,a) [expr {$core_x0 + 2 * $data_width + $left_channel}]
set stack_x(right,b) [expr {$core_x1 - $data_width}]
set way_orient(a) MY
set way_orient(b) R0

# vertical gap between stacked macros
# two M4 pitches clear the wide-metal spacing and keep the pins on their
# tracks. Each macro's rd_out[0] pin lies 48 nm above its bottom edge, and
# without a gap the M4 obstruction of a macro abutting from below sits
# inside the 72 nm that M4 keeps from wide metal, so the router left a
# spacing marker at each such pin.
set macro_gap 0.096
set row_pitch [expr {$data_height + $macro_gap}]

# pair slots counted from the bottom row, the left stack filling the height
# under the port band and the right stack standing on the core's bottom edge
set data_slot(0) {left 0}
set data_slot(1) {left 1}
set data_slot(2) {left 2}
set data_slot(3) {right 1}
set data_slot(4) {right 0}

# check macros
# the check macros sit on pair 3, facing across the right channel, with
# macro 0 on top for its way to the left channel over the band. Above them
# the right stack's top row stays open to the band, where the right side's
# correctors and the beat merge sit with room to route. With pair 3 in that
# row, the right channel's mouth carried the write bus, both right chunks,
# the shift to chunk 2 and the merged left chunks, more than its vertical
# tracks.
set check_y(1) [expr {$core_y0 + 2 * $row_pitch}]
set check_y(0) [expr {$check_y(1) + $check_height + $macro_gap}]
set check_x(a) [expr {$stack_x(right,a) + $data_width - $check_width}]
set check_x(b) $stack_x(right,b)

set placed 0
foreach inst [$design_block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256" && [regexp {^u_data_([ab])([0-4])\.u_macro$} $name -> way index]} {
    lassign $data_slot($index) stack row
    set x $stack_x($stack,$way)
    set y [expr {$core_y0 + $row * $row_pitch}]
  } elseif {$master eq "fakeram7_64x28" && [regexp {^u_check_([ab])([01])\.u_macro$} $name -> way index]} {
    set x $check_x($way)
    set y $check_y($index)
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name ($master) has no slot in the floorplan"
  } else {
    continue
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $way_orient($way)
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 14} {
  error "placed $placed macros, expected 14"
}
insert_taps

# buses into both stacks, a buffer per stack
# each write data, address and write enable bit feeds subarrays in both
# channels, which meet only through the port band. A buffer per stack, fixed
# in the band over its channel's mouth, keeps one net from serving both
# channels from inside one of them. Left to the placer, such nets crossed
# the back-to-back macros between the channels.
set stack_of {}
foreach inst [$design_block getInsts] {
  if {[regexp {^u_(data|check)_[ab]([0-4])\.u_macro$} [$inst getName] -> kind index]} {
    set stack [expr {$kind eq "check" || [lindex $data_slot($index) 0] eq "right" ? "right" : "left"}]
    dict set stack_of [$inst getName] $stack
  }
}
set split 0
foreach net [$design_block getNets] {
  set loads [dict create left {} right {}]
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [dict exists $stack_of $name] && [[$iterm getMTerm] getName] ne "clk"} {
      dict lappend loads [dict get $stack_of $name] "$name/[[$iterm getMTerm] getName]"
    }
  }
  if {![llength [dict get $loads left]] || ![llength [dict get $loads right]]} continue
  foreach stack {left right} {
    insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins [dict get $loads $stack]] \
      -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${stack}_stack_$split
  }
  incr split
}
puts "split $split buses between the stacks"

# stack buffers in the rows over each mouth, on alternate free slots
set site_width 0.054
set row_height 0.27
set mouth_y(left) [expr {$core_y0 + 2 * $row_pitch + $data_height + $macro_halo_y}]
set mouth_y(right) [expr {$check_y(0) + $check_height + $macro_halo_y}]
set mouth_x(left) [expr {$stack_x(left,a) + $data_width + $macro_halo_x}]
set mouth_x(right) [expr {$stack_x(right,a) + $data_width + $macro_halo_x}]
set mouth_x1(left) [expr {$stack_x(left,b) - $macro_halo_x}]
set mouth_x1(right) [expr {$stack_x(right,b) - $macro_halo_x}]
set taken {}
foreach inst [$design_block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set row_orient {}
foreach row [$design_block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
proc slot_free {y x0 x1} {
  if {![dict exists $::taken $y]} {
    return 1
  }
  foreach span [dict get $::taken $y] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}
foreach stack {left right} {
  set x [expr {$core_x0 + ceil(($mouth_x($stack) - $core_x0) / $site_width - 1e-6) * $site_width}]
  set y [expr {$core_y0 + ceil(($mouth_y($stack) - $core_y0) / $row_height - 1e-6) * $row_height}]
  foreach inst [$design_block getInsts] {
    if {![string match ${stack}_stack_* [$inst getName]]} continue
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    while {1} {
      if {$x + $width > $mouth_x1($stack)} {
        set x [expr {$core_x0 + ceil(($mouth_x($stack) - $core_x0) / $site_width - 1e-6) * $site_width}]
        set y [expr {$y + $row_height}]
      }
      set x_dbu [ord::microns_to_dbu $x]
      set y_dbu [ord::microns_to_dbu $y]
      if {[slot_free $y_dbu $x_dbu [expr {$x_dbu + [[$inst getMaster] getWidth]}]]} break
      set x [expr {$x + $site_width}]
    }
    $inst setOrient [dict get $row_orient $y_dbu]
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus FIRM
    set x [expr {$x + 2 * $width}]
  }
}

# strap keep-out for pins, from the grid that pdn.tcl builds
# the offset places the first strap's centre, and its partner follows
proc strap_clear {x} {
  set margin [expr {0.012 + 0.072}]
  set phase [expr {fmod($x - $::core_x0 - $::strap_offset + $::strap_width / 2, $::strap_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $::strap_pitch}]
  }
  set pair_width [expr {2 * $::strap_width + $::strap_spacing}]
  if {$phase <= $pair_width + $margin || $phase >= $::strap_pitch - $margin} {
    return 0
  }
  foreach offset $::extra_straps {
    set left [expr {$::core_x0 + $offset - $::strap_width / 2}]
    if {$x > $left - $margin && $x < $left + $pair_width + $margin} {
      return 0
    }
  }
  return 1
}
set extra_straps [dict keys [extra_straps]]

# pin x positions on the pin layer's tracks, every pin_pitch, skipping straps
proc pin_positions {start count} {
  set track_pitch 0.048
  set track_offset 0.012
  set x [expr {$track_offset + ceil(($start - $track_offset) / $track_pitch) * $track_pitch}]
  set positions {}
  while {[llength $positions] < $count} {
    if {[strap_clear $x]} {
      lappend positions $x
      set x [expr {$x + $::pin_pitch}]
    } else {
      set x [expr {$x + $track_pitch}]
    }
  }
  return $positions
}

# port edge pin order
# from west to east the controls come first, then write data and beat data
# bit by bit around the clock at the centre, so that each bit's write and
# beat registers sit over the back-to-back macros between the two channels
# and each bus splits in the band rather than in one channel
set pin_names {}
foreach pattern {scan_in* scan_en rst_n repair_a_* repair_b_* p0_valid p0_set* p0_way p0_chunk* p0_id*
                 p1_valid p1_fill p1_set* p1_way p1_chunk* p1_id* p1_check*} {
  lappend pin_names {*}[bus_bits $pattern]
}
set write_bits [bus_bits p1_data*]
set beat_bits [bus_bits beat_data*]
set half [expr {[llength $write_bits] / 2}]
foreach write [lrange $write_bits 0 $half-1] beat [lrange $beat_bits 0 $half-1] {
  lappend pin_names $write $beat
}
set clock_index [llength $pin_names]
lappend pin_names clk
foreach write [lrange $write_bits $half end] beat [lrange $beat_bits $half end] {
  lappend pin_names $write $beat
}
foreach pattern {beat_valid* beat_chunk* beat_id* beat_set* beat_way beat_corrected beat_uncorrectable scan_out*} {
  lappend pin_names {*}[bus_bits $pattern]
}
if {[llength $pin_names] != [llength [get_ports *]]} {
  error "pin order covers [llength $pin_names] of [llength [get_ports *]] ports"
}

set trial [pin_positions 0 [llength $pin_names]]
set centre [expr {($core_x0 + $core_x1) / 2}]
set shift [expr {$centre - [lindex $trial $clock_index]}]
set positions [pin_positions [expr {[lindex $trial 0] + $shift}] [llength $pin_names]]
foreach name $pin_names x $positions {
  place_pin -pin_name $name -layer $pin_layer -location [list $x $die_height] \
    -pin_size {0.024 0.192} -placed_status -force_to_die_boundary
}
