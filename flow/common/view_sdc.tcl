# One mode and one corner a session, as sign-off times them: the port budgets
# take their reference register from every corner loaded.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set lib_corners [list $corner]
source flow/$::env(VIEW_LEVEL)/setup.tcl

read_def $build_dir/final.def
set spef $build_dir/views/$design.spef
read_spef $spef

# CLOCK GATES HELD OPEN
# The kit's clock gates carry a falling arc under the condition ENA + !ENA * SE.
# Where case analysis holds ENA or SE at 1, the condition is true and the timer
# drops the gate's unconditional rising arc, so the registers behind it lose
# their clock (every gate in shift). Sign-off times them, so such a pin is left
# undetermined before the constraints are read. Only the falling arcs differ.
set sdc_source [dict get $modes $mode]
set stream [open $sdc_source]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*set_case_analysis\s} $line]} {
    uplevel #0 $line
  }
}
close $stream
set held_open {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach name {ENA SE} {
    set pin [get_pins [get_full_name $gate]/$name]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held_open $pin
    }
  }
}
if {[llength $held_open]} {
  set_logic_dc $held_open
}

# CONSTRAINTS
set ::clock_tree_built 1
source $sdc_source
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
# The budgets read the clock arrival before the loads were set, and the timer
# keeps the nets as it reduced them then, so the parasitics are read again.
read_spef $spef

puts [format "view_sdc: %s %s %s setup %.4f ps hold %.4f ps" $design $mode $corner \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# PLAIN PORT DELAYS
# The timer counts a -max port delay from the late arrival at its reference pin
# and a -min one from the early arrival, rising edge in both. The file gets
# those sums, so it needs neither the reference pin nor the sign-off procedures.
proc reference_arrival {name side} {
  set pin [get_pins $name]
  if {[llength [get_property $pin clocks]] != 1} {
    error "view_sdc: $name is not reached by exactly one clock"
  }
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "view_sdc: no $side arrival at $name"
  }
  return $arrival
}

set written $build_dir/views/$design.$mode.$corner.write_sdc
write_sdc -no_timestamp -digits 6 $written
set stream [open $written]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
file delete $written

set body {}
set references {}
set held_comment [list \
  "# [llength $held_open] clock gate pins are held at 1 by case analysis. Each is set to" \
  "# don't care, so that the timer keeps the gate's rising arc, as sign-off does."]
set pattern {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
foreach line $lines {
  if {[string match set_logic_dc* $line] && $held_comment ne ""} {
    lappend body {*}$held_comment
    set held_comment {}
  }
  if {![string match *-reference_pin* $line]} {
    lappend body $line
    continue
  }
  if {![regexp $pattern $line -> command direction delay options reference ports]} {
    error "view_sdc: cannot read $line"
  }
  if {[regexp {(^| )-max( |$)} $options]} {
    set sides max
  } elseif {[regexp {(^| )-min( |$)} $options]} {
    set sides min
  } else {
    set sides {min max}
  }
  regsub -all {(^| )-(min|max)(?= |$)} $options {} options
  foreach side $sides {
    set arrival [reference_arrival $reference $side]
    dict set references $reference $side $arrival
    set plain [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    lappend body [format "%s %.6f %s -%s %s" $command $plain [string trim $options] $side $ports]
  }
}

# HEADER
set commit [exec git rev-parse --short HEAD]
if {[catch {exec git diff --quiet HEAD}]} {
  append commit " with uncommitted changes"
}
set header [list \
  "# Constraints of $design in mode $mode at corner $corner, in ps and fF, as the timer" \
  "# resolved $sdc_source on the final layout at commit $commit."]
dict for {reference sides} $references {
  set clock [get_name [get_property [get_pins $reference] clocks]]
  lappend header \
    [format "# Port delays on %s count from its arrival at %s:" $clock $reference] \
    [format "# early %.3f ps, late %.3f ps; mean over the registers %.3f ps." \
      [dict get $sides min] [dict get $sides max] [mean_clock_arrival $clock]]
}

set stream [open $build_dir/views/$design.$mode.$corner.sdc w]
puts $stream [join [concat $header $body] "\n"]
close $stream
