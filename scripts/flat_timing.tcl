# Flat timing of the block at one corner and mode: the top's netlist with all four partitions

foreach name {FLAT_CORNER FLAT_MODE FLAT_LIBS FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF
  FLAT_PARTITION_SPEF FLAT_SDC FLAT_PARTITION_SDC FLAT_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
}
set flat_reports $::env(FLAT_REPORTS)
file mkdir $flat_reports

# Every file named must exist, so that a missing view stops the run instead of timing without it
proc existing {path} {
  if {![file readable $path]} {
    error "flat timing: cannot read $path"
  }
  return $path
}

# Design
# No LEF is read: the timer then links from Liberty alone and keeps the hierarchy that read_spef -path needs.
foreach lib $::env(FLAT_LIBS) {
  read_liberty [existing $lib]
}
read_verilog [existing $::env(FLAT_PARTITION_NETLIST)]
read_verilog [existing $::env(FLAT_TOP_NETLIST)]
link_design -hier eoc_top

set partition_instances [lsort [lmap cell [get_cells -filter "ref_name == eoc_partition" *] {get_full_name $cell}]]
if {[llength $partition_instances] != 4} {
  error "flat timing: [llength $partition_instances] eoc_partition instances in eoc_top, expected 4"
}

# Parasitics
# "none" leaves the wires out; the checks then fail the run, but still print its figures.
set parasitics {}
if {$::env(FLAT_TOP_SPEF) ne "none"} {
  read_spef [existing $::env(FLAT_TOP_SPEF)]
  lappend parasitics top
}
if {$::env(FLAT_PARTITION_SPEF) ne "none"} {
  foreach instance $partition_instances {
    read_spef -path $instance [existing $::env(FLAT_PARTITION_SPEF)]
  }
  lappend parasitics partitions
}

# Constraints
# With the tree built, the port budgets count from the mean arrival at the registers, as at sign-off.
set ::clock_tree_built 1
set top_sdc [existing $::env(FLAT_SDC)]
set partition_sdc [existing $::env(FLAT_PARTITION_SDC)]

# Complete commands of an SDC, each with the line it starts on
proc sdc_commands {path} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set commands {}
  set text ""
  set number 0
  foreach line $lines {
    incr number
    if {$text eq ""} {
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      set start $number
    }
    append text $line "\n"
    if {[info complete $text]} {
      lappend commands $start [string trimright $text]
      set text ""
    }
  }
  if {$text ne ""} {
    error "flat timing: $path ends inside a command"
  }
  return $commands
}

# Exceptions that this session cannot apply, each as {SDC command reason}: the SDC's file name, and a glob
# over the command as written there
set unapplied_exceptions {}

# One line of exceptions.tsv for each command of either SDC that this layer handles
set exception_rows {}
proc add_row {level where status text detail} {
  foreach name {text detail} {
    set $name [string trim [regsub -all {\s+} [set $name] " "]]
  }
  lappend ::exception_rows [list $level $where $status [string range $text 0 199] [string range $detail 0 199]]
}

# Top
# Its path exceptions are collected while read_sdc runs and applied after the partitions' own, because a
# top bound that starts at a partition pin adds to the partition's bound to that pin.
set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path}
set exception_records {}
set top_lines [dict create]
foreach {line text} [sdc_commands $top_sdc] {
  dict set top_lines $text $line
}
proc collect_top_exception {command frame arguments} {
  set text [dict get $frame cmd]
  set where $::top_sdc
  if {[dict exists $::top_lines $text]} {
    append where ":[dict get $::top_lines $text]"
  }
  lappend ::exception_records [list top $where $text $command $arguments]
}
foreach command $exception_commands {
  rename $command timer_$command
  proc $command args "collect_top_exception $command \[info frame -1\] \$args"
}
# Output budgets are timed as sign-off times them: see constraints/flow_output_budgets.tcl
source [file join [file dirname [info script]] .. constraints flow_output_budgets.tcl]
try {
  read_sdc $top_sdc
} finally {
  foreach command $exception_commands {
    rename $command {}
    rename timer_$command $command
  }
}
set_propagated_clock [all_clocks]

# Partitions
# Each instance reads the partition's SDC in a child interpreter, where the selectors find the instance's
# pins and cells instead of the partition's ports and cells. Clocks, port budgets, drivers and loads come
# from the top, so those commands are only listed.
proc partition_select {instance command arguments} {
  set quiet 0
  set hierarchical 0
  set options {}
  set patterns {}
  while {[llength $arguments]} {
    set arguments [lassign $arguments word]
    switch -- $word {
      -quiet {
        set quiet 1
      }
      -hierarchical - -hier {
        set hierarchical 1
      }
      -filter - -of_objects {
        set arguments [lassign $arguments argument]
        lappend options $word $argument
      }
      default {
        if {[string match -* $word]} {
          error "$command $word is not mapped onto the instance"
        }
        lappend patterns {*}$word
      }
    }
  }
  if {"-of_objects" in $options} {
    set found [$command -quiet {*}$options]
  } elseif {$hierarchical} {
    set found {}
    foreach object [$command -quiet -hierarchical {*}$options $patterns] {
      if {[string first "$instance/" [get_full_name $object]] == 0} {
        lappend found $object
      }
    }
  } else {
    set found [$command -quiet {*}$options [lmap pattern $patterns {string cat $instance / $pattern}]]
  }
  if {![llength $found] && !$quiet} {
    error "nothing in $instance matches $command $patterns"
  }
  return $found
}

proc partition_get_ports {instance args} {
  partition_select $instance get_pins $args
}

proc partition_get_pins {instance args} {
  partition_select $instance get_pins $args
}

proc partition_get_cells {instance args} {
  partition_select $instance get_cells $args
}

proc partition_get_nets {instance args} {
  partition_select $instance get_nets $args
}

proc partition_ports {instance direction} {
  get_pins -of_objects [get_cells $instance] -filter "direction == $direction"
}

# The top's SDC has already brought the budget procedures into this session, and they serve skipped commands only
set budget_helpers /opt/signoff/sdc.tcl
proc partition_source {path} {
  if {$path ne $::budget_helpers} {
    error "sources $path, which the flat session does not follow"
  }
}

proc collect_partition {instance command args} {
  lappend ::exception_records [list $instance $::partition_where $::partition_text $command $args]
}

proc skip_partition {instance command args} {
  add_row $instance $::partition_where skipped $::partition_text "the top's SDC governs $command"
}

proc read_partition_sdc {instance path} {
  set child [interp create]
  foreach command {get_ports get_pins get_cells get_nets} {
    interp alias $child $command {} partition_$command $instance
  }
  interp alias $child all_inputs {} partition_ports $instance input
  interp alias $child all_outputs {} partition_ports $instance output
  interp alias $child current_design {} get_cells $instance
  interp alias $child get_clocks {} get_clocks
  interp alias $child all_clocks {} all_clocks
  interp alias $child at_mean_arrival {} list -clock
  interp alias $child source {} partition_source
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
      set_case_analysis create_clock} {
    interp alias $child $command {} collect_partition $instance $command
  }
  foreach command {set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
      set_timing_derate set_input_delay set_output_delay set_driving_cell set_input_transition set_load
      set_max_fanout set_max_transition set_max_capacitance} {
    interp alias $child $command {} skip_partition $instance $command
  }
  foreach {line text} [sdc_commands $path] {
    set ::partition_where $path:$line
    set ::partition_text $text
    try {
      $child eval $text
    } on error message {
      add_row $instance $path:$line refused $text $message
    }
  }
  interp delete $child
}

foreach instance $partition_instances {
  read_partition_sdc $instance $partition_sdc
}

# Applying the exceptions
proc is_hierarchical_pin {object} {
  expr {[sta::is_object $object] && [sta::object_type $object] eq "Pin" && [$object is_hierarchical]}
}

# An exception's words with hierarchical pins moved from -from and -to into a -through at the same end.
# Paths start and end only at leaf pins and ports in a flat netlist, so the timer refuses those pins as
# start or end points, but it takes them as points on the way.
proc convert_exception {level arguments} {
  set exception [dict create flags {} value {} from {} first {} through {} last {} to {} moved_from {} moved_to {}]
  while {[llength $arguments]} {
    set arguments [lassign $arguments word]
    if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word -> edge kind]} {
      set arguments [lassign $arguments objects]
      set pins {}
      set others {}
      foreach object $objects {
        if {$level ne "top" && ![sta::is_object $object]} {
          error "'$object' is a name, not an object of a partition's selector"
        }
        if {[is_hierarchical_pin $object]} {
          lappend pins $object
        } else {
          lappend others $object
        }
      }
      if {$kind eq "through" || ![llength $pins]} {
        dict lappend exception $kind $word $objects
      } elseif {[llength $others]} {
        error "$word mixes hierarchical pins with other objects"
      } else {
        dict lappend exception [expr {$kind eq "from" ? "first" : "last"}] -${edge}through $pins
        dict lappend exception moved_$kind {*}$pins
      }
    } elseif {$word eq "-comment"} {
      set arguments [lassign $arguments comment]
      dict lappend exception flags $word $comment
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      dict lappend exception flags $word
    } else {
      dict lappend exception value $word
    }
  }
  return $exception
}

proc exception_words {exception} {
  concat [dict get $exception flags] [dict get $exception from] [dict get $exception first] \
    [dict get $exception through] [dict get $exception last] [dict get $exception to] [dict get $exception value]
}

# Runs a timer command and returns what it printed; a command that prints nothing was taken as it stands
proc timer_output {command words} {
  with_output_to_variable output {$command {*}$words}
  return [string trim $output]
}

# The partitions' bounds to their output ports, by hierarchical pin: {command flags value}
set port_bounds [dict create]

# The partitions' bounds from their input ports, by hierarchical pin: a list of {command flags value to}
set input_bounds [dict create]

proc apply_exception {level where text command arguments} {
  set exception [convert_exception $level $arguments]
  set moved_from [dict get $exception moved_from]
  set moved_to [dict get $exception moved_to]
  set moved {}
  foreach kind {from to} {
    if {[llength [set moved_$kind]]} {
      lappend moved -$kind
    }
  }
  set detail [expr {[llength $moved] ? "hierarchical pins of [join $moved { and }] as -through" : "as written"}]
  if {$command in {set_max_delay set_min_delay}} {
    set bound [list $command [dict get $exception flags] [dict get $exception value]]
    if {$level ne "top"} {
      foreach pin $moved_to {
        dict set ::port_bounds [get_full_name $pin] $command $bound
      }
      if {[llength $moved_from] && ![llength $moved_to] && ![llength [dict get $exception through]]} {
        foreach pin $moved_from {
          dict lappend ::input_bounds [get_full_name $pin] [concat $bound [list [dict get $exception to]]]
        }
      }
    } elseif {[llength $moved_to] && ![llength $moved_from]} {
      # A top bound that ends at a partition's input pin covers the top's wires up to it, and the partition
      # bounds its own paths from that pin on. Where both bound a flat path, its bound is their sum.
      foreach pin $moved_to {
        set name [get_full_name $pin]
        if {![dict exists $::input_bounds $name]} {
          continue
        }
        foreach inner [dict get $::input_bounds $name] {
          lassign $inner inner_command inner_flags inner_value inner_to
          # A minimum bound of the partition's does not add to a maximum one of the top's, nor the reverse
          if {$inner_command ne $command} {
            continue
          }
          if {$inner_flags ne [dict get $exception flags]} {
            error "the partition's bound from $name is '$inner_command $inner_flags', which does not add to this one"
          }
          set total [format %.6g [expr {[dict get $exception value] + $inner_value}]]
          set words [concat [dict get $exception flags] [dict get $exception from] [dict get $exception first] \
            -through [list $pin] $inner_to $total]
          set output [timer_output $command $words]
          if {$output ne ""} {
            error $output
          }
          append detail ", and $total ns on through $name where the partition bounds $inner_value ns from it"
        }
      }
    } elseif {[llength $moved_from]} {
      # The partition's view reaches its output pins through clocked arcs, so no path of the top's own run
      # starts there and a top bound from such a pin covers only the top's wires behind it. The flat path
      # also runs through the partition up to the pin, so it gets the partition's bound to that pin on top.
      set inner {}
      foreach pin $moved_from {
        set name [get_full_name $pin]
        if {![dict exists $::port_bounds $name $command]} {
          error "the partition sets no bound to $name to add this one to"
        }
        lappend inner [dict get $::port_bounds $name $command]
      }
      set inner [lsort -unique $inner]
      if {[llength $inner] != 1} {
        error "the partitions bound the pins it starts from in [llength $inner] ways"
      }
      lassign [lindex $inner 0] inner_command inner_flags inner_value
      if {$inner_command ne $command || $inner_flags ne [dict get $exception flags]} {
        error "the partition's bound to these pins is '$inner_command $inner_flags', which does not add to this one"
      }
      set total [format %.6g [expr {[dict get $exception value] + $inner_value}]]
      set detail "$detail, with the partition's $inner_value ns before the pin: $total ns"
      dict set exception value $total
    }
  }
  set output [timer_output $command [exception_words $exception]]
  if {$output ne ""} {
    error $output
  }
  return $detail
}

# Case analysis on a partition's ports is the top's, but must give the value that the partition assumes
set port_cases {}
proc apply_case {level where text arguments} {
  lassign $arguments value objects
  set ports [lmap object $objects {expr {[is_hierarchical_pin $object] ? $object : [continue]}}]
  if {![llength $ports]} {
    set output [timer_output set_case_analysis $arguments]
    if {$output ne ""} {
      error $output
    }
    return "as written"
  }
  if {[llength $ports] != [llength $objects]} {
    error "mixes the partition's ports with other objects"
  }
  lappend ::port_cases [list $level $where $text $value $ports]
  return {}
}

proc check_port_case {level where text value ports} {
  set values {0 0 zero 0 1 1 one 1}
  if {![dict exists $values $value]} {
    add_row $level $where refused $text "a case value of $value on a port is not checked here"
    return
  }
  set expected [dict get $values $value]
  foreach port $ports {
    set found {}
    set pins [$port connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_leaf]} {
        set found [sta::pin_sim_logic_value $pin]
        break
      }
    }
    $pins finish
    if {$found ne $expected} {
      add_row $level $where refused $text "the flat design gives '$found' at [get_full_name $port], not $expected"
      return
    }
  }
  add_row $level $where skipped $text "the top's SDC gives $expected at every pin"
}

proc check_partition_clock {level where text arguments} {
  set name [lindex $arguments [expr {[lsearch -exact $arguments -name] + 1}]]
  set period [lindex $arguments [expr {[lsearch -exact $arguments -period] + 1}]]
  set clock [get_clocks -quiet $name]
  if {"-name" ni $arguments || ![string is double -strict $period]} {
    add_row $level $where refused $text "a clock without -name and -period is not compared here"
  } elseif {![llength $clock]} {
    add_row $level $where refused $text "the top's SDC defines no clock $name"
  } elseif {abs([sta::time_sta_ui [$clock period]] - $period) > 1e-6} {
    add_row $level $where refused $text "the top's $name has a period of [sta::time_sta_ui [$clock period]] ns"
  } else {
    add_row $level $where skipped $text "the top's SDC defines $name with the same period"
  }
}

# The partitions' records first, then the top's
foreach pass {partitions top} {
  foreach record $exception_records {
    lassign $record level where text command arguments
    if {($level eq "top") != ($pass eq "top")} {
      continue
    }
    if {$command eq "create_clock"} {
      check_partition_clock $level $where $text $arguments
      continue
    }
    try {
      switch -- $command {
        set_case_analysis {
          set detail [apply_case $level $where $text $arguments]
        }
        set_disable_timing {
          set output [timer_output $command $arguments]
          if {$output ne ""} {
            error $output
          }
          set detail "as written"
        }
        default {
          set detail [apply_exception $level $where $text $command $arguments]
        }
      }
      if {$detail ne ""} {
        add_row $level $where applied $text $detail
      }
    } on error message {
      set reason {}
      foreach {sdc pattern listed} $unapplied_exceptions {
        if {[file tail [lindex [split $where :] 0]] eq $sdc && [string match $pattern $text]} {
          set reason $listed
          break
        }
      }
      if {$reason ne ""} {
        add_row $level $where listed $text "$reason ($message)"
      } else {
        add_row $level $where refused $text $message
      }
    }
  }
}
foreach case $port_cases {
  check_port_case {*}$case
}

set channel [open $flat_reports/exceptions.tsv w]
foreach row $exception_rows {
  puts $channel "exception\t[join $row \t]"
}
puts $channel "# end"
close $channel

# Output budgets against the clock's edge, with the reference register's arrival at this corner
set scene [[lindex [sta::scenes] 0] name]
restate_output_budgets $scene $scene

# Parasitics of the drivers
# A driver whose net has no load, such as an SRAM's unused A_DOUT bit, needs none and is counted apart.
proc has_load {name} {
  set drivers [get_pins -quiet $name]
  if {![llength $drivers]} {
    set drivers [lmap port [get_ports -quiet $name] {sta::get_port_pin $port}]
  }
  if {![llength $drivers]} {
    return 1
  }
  foreach driver $drivers {
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {$pin ne $driver && [$pin is_load]} {
        $pins finish
        return 1
      }
    }
    $pins finish
  }
  return 0
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set drivers [dict create unannotated 0 unloaded 0 partial 0]
set found [dict create]
set kind ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
    set kind [expr {$partly eq "" ? "unannotated" : "partial"}]
    dict set found $kind $count
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $kind eq ""} {
    continue
  }
  if {$kind eq "unannotated" && ![has_load $name]} {
    dict incr drivers unloaded
  } else {
    dict incr drivers $kind
  }
}
foreach kind {unannotated partial} {
  set listed [expr {[dict get $drivers $kind] + ($kind eq "unannotated" ? [dict get $drivers unloaded] : 0)}]
  if {![dict exists $found $kind] || [dict get $found $kind] != $listed} {
    error "flat timing: cannot read the $kind drivers of report_parasitic_annotation"
  }
}

# Facts of the run
set channel [open $flat_reports/facts.tsv w]
puts $channel "corner\t$::env(FLAT_CORNER)"
puts $channel "mode\t$::env(FLAT_MODE)"
puts $channel "sdc\t$top_sdc"
puts $channel "partition_sdc\t$partition_sdc"
puts $channel "partitions\t[join $partition_instances { }]"
puts $channel "parasitics\t[expr {[llength $parasitics] ? [join $parasitics { }] : {none}}]"
puts $channel "unannotated_drivers\t[dict get $drivers unannotated]"
puts $channel "unloaded_drivers\t[dict get $drivers unloaded]"
puts $channel "partial_drivers\t[dict get $drivers partial]"
puts $channel "# end"
close $channel

# Worst slack of each path group
set channel [open $flat_reports/slack.tsv w]
foreach {check side} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    puts $channel [format "%s\t%s\t%.4f\t%s" $check [$path path_group] [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path pin]]]
  }
}
puts $channel "# end"
close $channel
report_checks -path_delay max -group_path_count 1 -digits 3 -format full_clock_expanded > $flat_reports/setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 3 -format full_clock_expanded > $flat_reports/hold.rpt

# Clock tree and Gray count figures
source [file join [file dirname [info script]] clock_targets.tcl]

puts "flat timing: $::env(FLAT_MODE) at $::env(FLAT_CORNER) done"
