foreach name {VIEW_LEFS VIEW_LIBS VIEW_DEF VIEW_SPEF MODE_SDC PLAIN_SDC PLAIN_RAW PLAIN_MODE PLAIN_CORNER RFDAC_SDC_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 840 "$name is not set"
  }
}
foreach file [concat $::env(VIEW_LEFS) $::env(VIEW_LIBS) $::env(VIEW_DEF) $::env(VIEW_SPEF) $::env(MODE_SDC)] {
  if {![file readable $file]} {
    utl::error FLW 841 "cannot read $file"
  }
}

# layout and parasitics come first, as in sign-off, so that the reference
# registers of the port budgets are chosen on the extracted layout
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

namespace eval plain {
  variable calls {}
  variable sources {}

  # flags that take no value, for each command whose calls are traced
  variable bare [dict create \
    create_clock {-add} \
    create_generated_clock {-invert -add -combinational} \
    set_input_delay {-clock_fall -level_sensitive -rise -fall -max -min -add_delay
      -network_latency_included -source_latency_included} \
    set_output_delay {-clock_fall -level_sensitive -rise -fall -max -min -add_delay
      -network_latency_included -source_latency_included} \
    set_false_path {-setup -hold -rise -fall} \
    set_multicycle_path {-setup -hold -rise -fall -start -end} \
    set_max_delay {-rise -fall -ignore_clock_latency} \
    set_min_delay {-rise -fall -ignore_clock_latency} \
    set_case_analysis {} \
    set_disable_timing {} \
    set_clock_groups {-logically_exclusive -physically_exclusive -asynchronous -allow_paths} \
    set_timing_derate {-early -late -rise -fall -clock -data -cell_delay -cell_check -net_delay}]

  # these must carry a reason in the source
  variable exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay
    set_case_analysis set_disable_timing set_clock_groups}
}

# A word becomes its numbers and names: object handles by their full
# names, plain words as they stand, so that a source call and a line of
# write_sdc compare whatever order or grouping each uses.
proc plain::items {word} {
  set values {}
  set names {}
  foreach element $word {
    foreach item $element {
      if {[regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $item]} {
        if {[sta::object_type $item] eq "Clock"} {
          lappend names [get_name $item]
        } else {
          lappend names [get_full_name $item]
        }
      } elseif {[string is double -strict $item]} {
        lappend values [format %.3f $item]
      } else {
        lappend names $item
      }
    }
  }
  return [list $values $names]
}

proc plain::canonical {command words} {
  variable bare
  set flags {}
  set roles [dict create]
  set role ""
  foreach word $words {
    if {$role eq "" && [regexp {^-[A-Za-z_]+$} $word]} {
      # write_sdc gives every port delay -add_delay
      if {$word eq "-add_delay"} {
        continue
      }
      if {$word in [dict get $bare $command]} {
        lappend flags $word
      } else {
        set role $word
      }
      continue
    }
    set key [expr {$role eq "" ? "positional" : $role}]
    lassign [items $word] values names
    if {[dict exists $roles $key]} {
      lassign [dict get $roles $key] old_values old_names
      set values [concat $old_values $values]
      set names [concat $old_names $names]
    }
    dict set roles $key [list [lsort -unique $values] [lsort -unique $names]]
    set role ""
  }
  return [list $command [lsort $flags] $roles]
}

# same command and flags, equal numbers, names that overlap
proc plain::matches {source target} {
  lassign $source command flags roles
  lassign $target target_command target_flags target_roles
  if {$command ne $target_command || $flags ne $target_flags
      || [lsort [dict keys $roles]] ne [lsort [dict keys $target_roles]]} {
    return 0
  }
  dict for {key pair} $roles {
    lassign $pair values names
    lassign [dict get $target_roles $key] target_values target_names
    if {$values ne $target_values} {
      return 0
    }
    if {[llength $names] != 0 || [llength $target_names] != 0} {
      set common 0
      foreach name $names {
        if {$name in $target_names} {
          set common 1
          break
        }
      }
      if {!$common} {
        return 0
      }
    }
  }
  return 1
}

# file and line of the command being read: a sourced file gives its own
# frame, the top file only the reader's line count
proc plain::where {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]
        && [file extension [dict get $frame file]] eq ".sdc"} {
      return [list [dict get $frame file] [dict get $frame line]]
    }
  }
  return [list [file normalize [info script]] $::sta::include_line]
}

# the comment block that heads the paragraph holding the line
proc plain::comment {file line} {
  variable sources
  if {![dict exists $sources $file]} {
    set channel [open $file]
    dict set sources $file [split [read $channel] "\n"]
    close $channel
  }
  set lines [dict get $sources $file]
  set index [expr {$line - 1}]
  while {$index >= 0} {
    set text [string trim [lindex $lines $index]]
    if {$text eq ""} {
      return {}
    }
    if {[string index $text 0] eq "#"} {
      break
    }
    incr index -1
  }
  set block {}
  while {$index >= 0 && [string index [string trim [lindex $lines $index]] 0] eq "#"} {
    set block [linsert $block 0 [string trim [lindex $lines $index]]]
    incr index -1
  }
  return $block
}

proc plain::record {command words} {
  variable calls
  lassign [where] file line
  lappend calls [dict create command $command canonical [canonical $command $words] \
    file $file line $line comment [comment $file $line] used 0]
}

foreach command [dict keys $plain::bare] {
  rename ::$command ::plain::original_$command
  proc ::$command {args} [format {
    plain::record %1$s $args
    uplevel 1 [linsert $args 0 ::plain::original_%1$s]
  } $command]
}

# the mode's constraints after the clock trees
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

foreach command [dict keys $plain::bare] {
  rename ::$command {}
  rename ::plain::original_$command ::$command
}

set raw_file $::env(PLAIN_RAW)
write_sdc -digits 3 -no_timestamp $raw_file

# write_sdc statements, continuation lines joined
set channel [open $raw_file]
set statements {}
set statement ""
foreach text [split [read $channel] "\n"] {
  if {$statement eq "" && ([string trim $text] eq "" || [string index [string trim $text] 0] eq "#")} {
    continue
  }
  append statement $text "\n"
  if {[string index $text end] ne "\\" && [info complete $statement]} {
    lappend statements [string trimright $statement]
    set statement ""
  }
}
close $channel
if {$statement ne ""} {
  utl::error FLW 842 "$raw_file ends inside a statement"
}

# A port delay against a register's clock pin counts from the clock's
# arrival there, late for -max and early for -min, as the timer takes it.
# The number keeps that arrival, so the port counts from the ideal edge.
proc reference_arrival {pin clock side} {
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    utl::error FLW 843 "no $side clock arrival at [get_full_name $pin]"
  }
  return [expr {$arrival - [lindex [$clock waveform] 0]}]
}

proc plain_delays {statement words} {
  set command [lindex $words 0]
  set clock ""
  set pin ""
  for {set index 1} {$index < [llength $words]} {incr index} {
    switch -- [lindex $words $index] {
      -clock { set clock [lindex $words [incr index]] }
      -reference_pin { set pin [lindex $words [incr index]] }
    }
  }
  if {$pin eq ""} {
    return [list $statement]
  }
  if {"-clock_fall" in $words} {
    utl::error FLW 844 "a falling clock edge with a reference pin is not resolved: $statement"
  }
  if {$clock eq ""} {
    utl::error FLW 845 "a reference pin without a clock: $statement"
  }
  if {![regexp {^(set_(?:input|output)_delay) (\S+) (.*)$} $statement -> name value rest]} {
    utl::error FLW 846 "cannot read the delay of: $statement"
  }
  if {![regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $rest {} rest]} {
    utl::error FLW 847 "cannot take the reference pin out of: $statement"
  }
  set sides {}
  foreach side {min max} {
    if {"-$side" in $words} {
      lappend sides $side
    }
  }
  set split 0
  if {[llength $sides] == 0} {
    set sides {min max}
    set split 1
  }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set lines {}
  foreach side $sides {
    set number [expr {$value + $sign * [reference_arrival $pin $clock $side]}]
    set flag [expr {$split ? " -$side" : ""}]
    lappend lines [format "%s %.3f%s %s" $name $number $flag $rest]
  }
  return $lines
}

# The first source call behind a statement gives its place and comment,
# and every call that the statement stands for is marked as written.
proc plain::explain {statement command words} {
  variable calls
  variable exceptions
  set target [canonical $command [lrange $words 1 end]]
  set first -1
  for {set index 0} {$index < [llength $calls]} {incr index} {
    set call [lindex $calls $index]
    if {[matches [dict get $call canonical] $target]} {
      lset calls $index [dict replace $call used 1]
      if {$first < 0} {
        set first $index
      }
    }
  }
  if {$first < 0} {
    utl::error FLW 848 "no source command explains: $statement"
  }
  set comment [dict get [lindex $calls $first] comment]
  if {$command in $exceptions && [llength $comment] == 0} {
    utl::error FLW 849 "no reason above the source of: $statement"
  }
  return [list $first $comment]
}

# Clocks keep the order of write_sdc. Port delays, exceptions and derates
# are grouped under the comment of their source, in the order of the
# source, and loads and drivers close the file.
set clock_lines {}
set groups [dict create]
set environment {}
set last_comment {}
set resolved 0
foreach statement $statements {
  regexp {^\s*(\S+)} $statement -> command
  if {![dict exists $plain::bare $command]} {
    if {[regexp {^(current_design|set_propagated_clock|set_clock_\w+)$} $command]} {
      lappend clock_lines $statement
    } else {
      lappend environment $statement
    }
    continue
  }
  set words [list $command {*}[uplevel #0 "list [string range [string trimleft $statement] [string length $command] end]"]]
  lassign [plain::explain $statement $command $words] first comment
  if {$command in {create_clock create_generated_clock}} {
    if {[llength $comment] != 0 && $comment ne $last_comment} {
      lappend clock_lines "" {*}$comment
      set last_comment $comment
    }
    lappend clock_lines $statement
    continue
  }
  set lines [list $statement]
  if {$command in {set_input_delay set_output_delay}} {
    set lines [plain_delays $statement $words]
    if {$lines ne [list $statement]} {
      incr resolved
    }
  }
  set order $first
  set body {}
  if {[dict exists $groups $comment]} {
    lassign [dict get $groups $comment] order body
    set order [expr {min($order, $first)}]
  }
  lappend body {*}$lines
  dict set groups $comment [list $order $body]
}

foreach call $plain::calls {
  if {![dict get $call used]} {
    utl::error FLW 850 "write_sdc left out [dict get $call command] of [dict get $call file] line [dict get $call line]"
  }
}

set order {}
dict for {comment group} $groups {
  lappend order [list [lindex $group 0] $comment]
}
set text "# $::env(PLAIN_MODE) mode of [current_design]; port delays hold the mean clock arrival of the routed layout at $::env(PLAIN_CORNER)\n"
append text "set_units -time ps -capacitance fF\n"
append text [join $clock_lines "\n"] "\n"
foreach entry [lsort -integer -index 0 $order] {
  set comment [lindex $entry 1]
  append text "\n"
  if {[llength $comment] != 0} {
    append text [join $comment "\n"] "\n"
  }
  append text [join [lindex [dict get $groups $comment] 1] "\n"] "\n"
}
if {[llength $environment] != 0} {
  append text "\n# loads and drivers\n" [join $environment "\n"] "\n"
}
if {[string first "-reference_pin" $text] >= 0} {
  utl::error FLW 851 "a reference pin is left in the constraints"
}

set channel [open $::env(PLAIN_SDC) w]
puts -nonewline $channel $text
close $channel
puts "$::env(PLAIN_SDC): [llength $statements] statements, $resolved port delays resolved from reference pins"
