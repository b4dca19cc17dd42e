# clk_tdc trunk and the delay lines below its taps

set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_ys [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]

proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  error "no row at $y"
}

# A buffer centred on x in the row at y (database units), driving a new net
# unless an output net is given; returns the net it drives. The net must not
# take the buffer's own name: a netlist reader that keeps nets and cells in one
# scope rejects it, and sign-off then finds no wires for the net.
proc clock_buffer {name master x y input {output ""}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$output == ""} {
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
  }
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set left [expr {$x - [[$inst getMaster] getWidth] / 2}]
  $inst setOrient [row_orient $y]
  $inst setLocation [expr {max(0, $left / $::site_width * $::site_width)}] $y
  $inst setPlacementStatus PLACED
  return $output
}

proc clock_pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Sinks of the test mux as synthesis left them
set clock_mux [$block findInst u_tdc_clock_mux.u_cell]
set mux_net [[$clock_mux findITerm X] getNet]
set sinks [lmap iterm [$mux_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

# H
# The H runs along the spine's top row from the test mux to the partitions'
# clock pins. Each level is cut into equal segments of at most 450 um, so that
# the four paths from the root to the partition pins have the same cells and
# the same wire. On Metal5 the wire of such a segment adds about 0.015 ns to
# its stage at the slow corner, against about 0.14 ns in the buffer, so the
# segments are as long as the outline allows for four stages to each branch
# point and two to each partition pin.
set partitions [macros_of eoc_partition]
set pin_x [lmap partition $partitions {clock_pin_x [$partition findITerm clk_tdc]}]
set trunk_y [lindex $row_ys end]
set segment [micron 450]
set centre [expr {([lindex $pin_x 1] + [lindex $pin_x 2]) / 2}]
set root [clock_buffer clk_tdc_trunk_root sg13g2_buf_16 $centre $trunk_y $mux_net]
set wide_nets [list $root]
set taps {}
foreach side {west east} first {0 2} {
  set middle [expr {([lindex $pin_x $first] + [lindex $pin_x [expr {$first + 1}]]) / 2}]
  set count [expr {int(ceil(abs($middle - $centre) / double($segment)))}]
  set net $root
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$centre + ($middle - $centre) * $step / $count}]
    set master [expr {$step == $count ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
    set net [clock_buffer clk_tdc_trunk_${side}_$step $master $x $trunk_y $net]
    lappend wide_nets $net
  }
  foreach index [list $first [expr {$first + 1}]] {
    set target [lindex $pin_x $index]
    set count [expr {int(ceil(abs($target - $middle) / double($segment)))}]
    set tap $net
    for {set step 1} {$step <= $count} {incr step} {
      set x [expr {$middle + ($target - $middle) * $step / $count}]
      set tap [clock_buffer clk_tdc_tap_${index}_$step sg13g2_buf_8 $x $trunk_y $tap]
      if {$step < $count} {
        lappend wide_nets $tap
      }
    }
    lappend taps $tap
  }
}

# Wide wire on the H
# The nets between the H's buffers take twice the width and spacing on Metal4
# and Metal5, which halves their resistance for a few percent more
# capacitance. The short nets from the last taps to the partition pins and
# the lines keep the default rule.
create_ndr -name clk_tdc_trunk -width {Metal4:Metal5 0.4} -spacing {Metal4:Metal5 0.42}
foreach net [lsort -unique $wide_nets] {
  assign_ndr -ndr clk_tdc_trunk -net [$net getName]
}

# Each partition pin hangs on its tap
foreach partition $partitions tap $taps {
  set iterm [$partition findITerm clk_tdc]
  $iterm disconnect
  $iterm connect $tap
}

# Delay lines
# Every other sink of the mux goes to its nearest tap through a line of
# buffers: the counter groups' clock gates on one line, the top's ungated
# registers on another. The lines place the top's registers against the
# partitions' leaves. They start at a first estimate and are set once the
# trees below them are built. The first stages of a line can be sg13g2_buf_4
# instead of sg13g2_buf_2, which delays the rising edge by about a quarter of
# a stage and the falling edge not at all, so a line can be set in quarter
# steps without moving the falling edge that count B leaves on.
set line_master sg13g2_buf_2
set trim_master sg13g2_buf_4
set line_pitch [expr {[[[ord::get_db] findMaster $trim_master] getWidth] + $site_width}]
set line_lengths {gated 9 local 11 bank 9}
set delay_lines [dict create]

proc delay_line {name} {
  set block [ord::get_db_block]
  dict with ::delay_lines $name {
    for {set step 1} {[set inst [$block findInst ${name}_$step]] != "NULL"} {incr step} {
      set net [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      if {$net != $end} {
        odb::dbNet_destroy $net
      }
    }
    set net $tap
    for {set step 1} {$step <= $count} {incr step} {
      set x [expr {$start + $direction * $step * $::line_pitch}]
      set master [expr {$step <= $trim ? $::trim_master : $::line_master}]
      set net [clock_buffer ${name}_$step $master $x $y $net [expr {$step == $count ? $end : ""}]]
    }
    foreach iterm [$end getITerms] {
      set gate [$iterm getInst]
      if {[string match *lgcp* [[$gate getMaster] getName]]} {
        set x [expr {$start + $direction * ($count + 1) * $::line_pitch}]
        $gate setOrient [row_orient $y]
        $gate setLocation [expr {max(0, $x / $::site_width * $::site_width)}] $y
      }
    }
  }
}

# Whether a clock gate is a regional gate: every gate unless REGIONAL_GATES names them
proc regional_gate {inst} {
  set patterns [flow_setting REGIONAL_GATES]
  if {$patterns eq ""} {
    return 1
  }
  return [tcl::mathop::+ {*}[lmap pattern $patterns {string match $pattern [$inst getName]}]]
}

set tap_sinks [lmap tap $taps {dict create gated {} local {} bank {}}]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set x [lindex [$inst getLocation] 0]
  set distances [lmap tap_x $pin_x {expr {abs($tap_x - $x)}}]
  set nearest [lsearch $distances [tcl::mathfunc::min {*}$distances]]
  # A gate that is no regional gate gates a bank, which gets a line of its own
  set kind local
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    set kind [expr {[regional_gate $inst] ? "gated" : "bank"}]
  }
  set entry [lindex $tap_sinks $nearest]
  dict lappend entry $kind $iterm
  lset tap_sinks $nearest $entry
}

# Lines run along the rows under the trunk, from the tap towards their sinks.
# A clock gate stands right after the end of its line.
set index 0
foreach tap $taps tap_x $pin_x entry $tap_sinks {
  foreach kind {gated local bank} y [list [lindex $row_ys end-1] [lindex $row_ys end-2] [lindex $row_ys end-4]] {
    set members [dict get $entry $kind]
    if {[llength $members] == 0} {
      continue
    }
    set centroid [expr {[tcl::mathop::+ {*}[lmap iterm $members {lindex [[$iterm getInst] getLocation] 0}]] / [llength $members]}]
    set direction [expr {$centroid < $tap_x ? -1 : 1}]
    set name clk_tdc_${kind}_$index
    set end [odb::dbNet_create $block $name]
    $end setSigType CLOCK
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $end
    }
    set count [dict get $line_lengths $kind]
    dict set delay_lines $name [dict create kind $kind tap $tap end $end count $count trim 0 start $tap_x \
      y $y direction $direction]
    delay_line $name
  }
  incr index
}

# Registers behind a clock net, through buffers, inverters and clock gates
proc clock_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
      lappend leaves {*}[clock_leaves [$output getNet]]
    } elseif {[string match *lgcp* $master]} {
      lappend leaves {*}[clock_leaves [[$inst findITerm GCLK] getNet]]
    } elseif {[[$inst getMaster] isSequential]} {
      lappend leaves $inst
    }
  }
  return $leaves
}

proc clock_arrival {pin corner {clock clk_tdc}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r \\S+:(\\S+)" $text -> late]} {
    error "no $clock arrival at $pin"
  }
  return $late
}

proc line_stage {name corner clock} {
  set count [dict get $::delay_lines $name count]
  return [expr {([clock_arrival ${name}_$count/X $corner $clock] - [clock_arrival ${name}_1/A $corner $clock]) / $count}]
}

proc set_line_length {name steps} {
  if {$steps == 0} {
    return 0
  }
  dict set ::delay_lines $name count [expr {max(1, [dict get $::delay_lines $name count] + $steps)}]
  delay_line $name
  return 1
}

# Lengthens or shortens a line by quarter stages: a line of count stages with
# trim of them sg13g2_buf_4 counts 4 * count + trim quarters
proc set_line_quarters {name quarters} {
  if {$quarters == 0} {
    return 0
  }
  dict with ::delay_lines $name {
    set total [expr {max(4, 4 * $count + $trim + $quarters)}]
    set count [expr {$total / 4}]
    set trim [expr {$total % 4}]
  }
  delay_line $name
  return 1
}

# Sets each line so that the mean latency of its registers at one corner lies
# offset after the mean of the partitions' clock pins, to the nearest quarter
# stage; returns the number of lines changed
proc balance_delay_lines {corner offset} {
  set pins [lmap partition [macros_of eoc_partition] {clock_arrival [$partition getName]/clk_tdc $corner}]
  set target [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $offset}]
  set latencies [dict get [clock_sink_latencies clk_tdc $corner] register]
  set changed 0
  dict for {name line} $::delay_lines {
    if {[dict get $line kind] == "scan"} {
      continue
    }
    set found [lmap inst [clock_leaves [dict get $line end]] {
      set pin "[string map {\\ ""} [$inst getName]]/CLK"
      expr {[dict exists $latencies $pin] ? [dict get $latencies $pin] : [continue]}
    }]
    if {[llength $found] == 0} {
      error "no registers behind $name"
    }
    set mean [expr {[tcl::mathop::+ {*}$found] / [llength $found]}]
    set stage [line_stage $name $corner clk_tdc]
    set quarters [expr {round(4 * ($target - $mean) / $stage)}]
    puts [format "line %-16s %4d registers  mean %.3f ns  aim %.3f ns  %2d stages of %.3f ns, %d of buf_4  %+d/4" \
      $name [llength $found] $mean $target [dict get $line count] $stage [dict get $line trim] $quarters]
    incr changed [set_line_quarters $name $quarters]
  }
  return $changed
}

# clk_scan lines
# In shift mode clk_scan reaches the top's clk_tdc registers through the test
# mux, the trunk and the lines, but the partitions' registers through their own
# clk_scan pins and the top's other registers through their own muxes. Once the
# clk_scan tree is built, a line goes in front of each of these pins, and
# balance_scan_lines sets it so that every register sees clk_scan as late
# after the edge as the top's clk_tdc registers do.
proc add_scan_lines {} {
  set pins {}
  foreach partition [macros_of eoc_partition] {
    lappend pins [$partition findITerm clk_scan] partition
  }
  foreach mux {u_ser_clock_mux.u_cell u_ring_clock_mux.u_cell} clock {clk_ser clk_ring} {
    lappend pins [[[ord::get_db_block] findInst $mux] findITerm A1] $clock
  }
  set index 0
  foreach {iterm kind} $pins {
    set tap [$iterm getNet]
    set name clk_scan_line_$index
    set end [odb::dbNet_create [ord::get_db_block] $name]
    $end setSigType CLOCK
    $iterm disconnect
    $iterm connect $end
    set y [lindex $::row_ys [expr {$kind == "partition" ? "end-3" : 0}]]
    dict set ::delay_lines $name [dict create kind scan clock $kind tap $tap end $end count 12 trim 0 \
      start [clock_pin_x $iterm] y $y direction 1 \
      pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    delay_line $name
    incr index
  }
}

proc mean_register_latency {clock corner} {
  set latencies [dict values [dict get [clock_sink_latencies $clock $corner] register]]
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# The mux inputs are timed rather than its output, whose late arrival also
# counts test_mode's path through the select. Shift runs at 40 ns, so only
# hold binds there, and the lines are set at the fast corner where it does.
proc balance_scan_lines {} {
  set corner fast
  set scan_offset [expr {[clock_arrival u_tdc_clock_mux.u_cell/A1 $corner clk_scan] \
    - [clock_arrival u_tdc_clock_mux.u_cell/A0 $corner clk_tdc]}]
  set shift_latency [expr {$scan_offset + [mean_register_latency clk_tdc $corner]}]
  set changed 0
  dict for {name line} $::delay_lines {
    if {[dict get $line kind] != "scan"} {
      continue
    }
    set pin [dict get $line pin]
    if {[dict get $line clock] == "partition"} {
      set target [expr {$scan_offset + [clock_arrival [regsub {clk_scan$} $pin clk_tdc] $corner]}]
    } else {
      set clock [dict get $line clock]
      set below [expr {[mean_register_latency $clock $corner] - [clock_arrival [regsub {A1$} $pin A0] $corner $clock]}]
      set target [expr {$shift_latency - $below}]
    }
    set arrival [clock_arrival $pin $corner clk_scan]
    set stage [line_stage $name $corner clk_scan]
    set steps [expr {round(($target - $arrival) / $stage)}]
    puts [format "line %-16s clk_scan at %s %.3f ns  aim %.3f ns  %2d stages of %.3f ns  %+d" \
      $name $pin $arrival $target [dict get $line count] $stage $steps]
    incr changed [set_line_length $name $steps]
  }
  return $changed
}
