# ----------------------------------------------------------------------------
# views_sdc.tcl  Standalone mode constraints with the grade
# ----------------------------------------------------------------------------

foreach name {VIEWS_CORNERS VIEWS_ODB VIEWS_SPEF VIEWS_MODE_SDC VIEWS_GRADE VIEWS_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
set mode [regsub {^kiewa_mqd_} [file rootname [file tail $::env(VIEWS_MODE_SDC)]] {}]

# ============================================================================
# Libraries, database and parasitics
# ============================================================================

# The slow and the fast corner in one session, so that every port delay
# refers to the register nearest the mean clock arrival at both
set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set variable VIEWS_LIBERTY_$corner
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "views: $variable is not set"
  }
  foreach library $::env($variable) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEWS_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_SPEF)
}

# ============================================================================
# Exceptions with their reasons
# ============================================================================

# Each exception of the mode is recorded with the comment right above it in
# the constraint file that set it, and written out again with that comment
set exception_commands {set_case_analysis set_false_path set_max_delay set_min_delay
                        set_multicycle_path set_disable_timing set_clock_groups}
set exceptions {}

proc views_reason {file line} {
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set reason {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {![string match #* $text]} break
    set reason [linsert $reason 0 [string trim [string range $text 1 end]]]
  }
  return $reason
}

# The SDC text of an argument: objects become queries by name
proc views_argument {argument} {
  set queries {Port get_ports Clock get_clocks Pin get_pins Instance get_cells Net get_nets
               LibertyCell get_lib_cells LibertyPort get_lib_pins}
  set kinds {}
  set names {}
  foreach word $argument {
    if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $word -> kind] || ![dict exists $queries $kind]} {
      return [list $argument]
    }
    lappend kinds $kind
    lappend names [expr {$kind eq "Clock" ? [get_name $word] : [get_full_name $word]}]
  }
  if {![llength $argument]} {
    return [list $argument]
  }
  if {[llength [lsort -unique $kinds]] != 1} {
    error "views: an argument mixes [join [lsort -unique $kinds] {, }]"
  }
  return "\[[dict get $queries [lindex $kinds 0]] [list [lsort $names]]\]"
}

proc views_record {command arguments} {
  global exceptions
  set file ""
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
      set file [dict get $frame file]
      set line [dict get $frame line]
      break
    }
  }
  if {$file eq ""} {
    error "views: $command is not called from a constraint file"
  }
  set reason [views_reason $file $line]
  if {![llength $reason]} {
    error "views: $command at [file tail $file] line $line has no comment above it"
  }
  set text $command
  foreach argument $arguments {
    append text " " [views_argument $argument]
  }
  lappend exceptions [list $reason $text]
}

# The timer reads each calling frame's command as a list to find the SDC
# line, so the wrappers call the real command without {*}
foreach command $exception_commands {
  rename $command views_real_$command
  proc $command {args} [format {
    views_record %1$s $args
    uplevel 1 [linsert $args 0 views_real_%1$s]
  } $command]
}

set ::clock_tree_built 1
source $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]

foreach command $exception_commands {
  rename $command {}
  rename views_real_$command $command
}

# ============================================================================
# Hand-off file
# ============================================================================

# The timer's own record of the mode without its comments, less the
# exceptions and the grade, which are written from their sources with theirs
set written [file join [file dirname $::env(VIEWS_OUTPUT)] [file tail $::env(VIEWS_OUTPUT)].written]
write_sdc -no_timestamp -digits 6 $written
set stream [open $written]
set text [read $stream]
close $stream
file delete $written

set left_out [concat $exception_commands set_timing_derate set_max_transition]
set body {}
set command ""
set dropped [dict create]
foreach line [split $text "\n"] {
  append command $line "\n"
  if {[string index $line end] eq "\\"} continue
  # A long command is continued over lines, with a backslash after its name
  regexp {^\s*([^\s\\]*)} $command -> word
  if {$word in $left_out} {
    dict incr dropped $word
  } elseif {![string match #* $word] && [string trim $command] ne ""} {
    append body $command
  }
  set command ""
}

set stream [open $::env(VIEWS_GRADE)]
set grade [split [read $stream] "\n"]
close $stream
# The grade file's own banner is left out
set first 0
while {$first < [llength $grade] && [string match #* [lindex $grade $first]]} {
  incr first
}
set grade [string trim [join [lrange $grade $first end] "\n"]]
if {![regexp -line {^set_timing_derate\s+-late\s+1\.092\s+-cell_delay} $grade]} {
  error "views: $::env(VIEWS_GRADE) holds no late cell derate of 1.092"
}

set rule "# [string repeat = 76]"
set name [file tail $::env(VIEWS_OUTPUT)]
set stream [open $::env(VIEWS_OUTPUT) w]
puts $stream "# [string repeat - 76]"
puts $stream "# $name  Hand-off constraints of mode $mode, with the grade"
puts $stream "# [string repeat - 76]"
puts $stream "#"
puts $stream "# Written by flow/views_sdc.tcl from [file tail $::env(VIEWS_MODE_SDC)] on the routed"
puts $stream "# database. Port delays refer to the clock pin of the register nearest the"
puts $stream "# mean clock arrival at [join [string toupper $corners] { and }]."
puts $stream ""
puts $stream $rule
puts $stream "# Clocks, port budgets and environment"
puts $stream $rule
puts $stream ""
puts $stream [string trim $body]
puts $stream ""
puts $stream $rule
puts $stream "# Long-life grade"
puts $stream $rule
puts $stream ""
puts $stream $grade
puts $stream ""
puts $stream $rule
puts $stream "# Exceptions"
puts $stream $rule
foreach exception $exceptions {
  lassign $exception reason command
  puts $stream ""
  foreach line $reason {
    puts $stream [string trimright "# $line"]
  }
  puts $stream $command
}
close $stream

set counts {}
dict for {word count} $dropped {
  lappend counts "$count $word"
}
puts "views: $name with [llength $exceptions] exceptions from their sources, in place of\
  [join $counts {, }] as written by the timer"
