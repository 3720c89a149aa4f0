# Flat timing of the slice across its partitions, one corner and mode a session, run as:
#   CORNER=slow MODE=func NETLISTS="..." [SPEF_grd_slice=... SPEF_grd_lane=... SPEF_grd_merge=...] sta -exit scripts/flat_timing.tcl
# Without parasitics the clocks stay ideal, as on the synthesized netlists.

set corner $::env(CORNER)
set mode $::env(MODE)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set report_file $out_dir/flat_timing.$corner.$mode.rpt
set report [open $report_file w]

proc say {line} {
  global report
  puts $line
  puts $report $line
}

proc fail {message} {
  global corner mode
  say "flat_timing: $message"
  say "FLAT_TIMING FAIL: $corner $mode"
  exit 1
}

# Libraries, netlists and parasitics
switch $corner {
  slow { set libs $::env(LIBS_SS) }
  fast { set libs $::env(LIBS_FF) }
  default { fail "unknown corner $corner" }
}
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  if {![file exists $lib]} {
    fail "$lib does not exist"
  }
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  if {![file exists $netlist]} {
    fail "$netlist does not exist"
  }
  read_verilog $netlist
}
if {[catch {link_design grd_slice} message]} {
  fail "grd_slice does not link: $message"
}

set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
# The slice's parasitics go first. A net that crosses a partition pin is one net here, and OpenSTA keeps the
# first annotation of it and skips later ones without a message (OpenSTA issue 116). Read last, the slice's
# SPEF lost its wires into the partitions, and the fill bus into u_lane3 read +280 ps against -272 ps.
set instances [dict create grd_slice {} grd_lane $lanes grd_merge u_merge]
foreach instance [concat $lanes u_merge] {
  if {[get_cells -quiet $instance/*] eq ""} {
    fail "$instance has no netlist of its own"
  }
}
set parasitics [info exists ::env(SPEF_grd_slice)]
if {$parasitics} {
  foreach {level paths} $instances {
    set spef $::env(SPEF_$level)
    if {![file exists $spef]} {
      fail "$spef does not exist"
    }
    if {$level eq "grd_slice"} {
      read_spef $spef
    } else {
      foreach path $paths {
        read_spef -path $path $spef
      }
    }
  }
  set ::clock_tree_built 1
}

sta::redirect_string_begin
read_sdc constraints/grd_slice.$mode.sdc
set messages [sta::redirect_string_end]
puts -nonewline $report $messages
if {[regexp {not found|no valid objects} $messages]} {
  fail "a constraint in constraints/grd_slice.$mode.sdc matches nothing"
}
# Scan enable on the scan flops alone
# OpenSTA turns off a cell's unconditional arc wherever a conditional arc between the same pins is true. With SE
# at 1, the ICG's fall arc from CLK to GCLK (when ENA + !ENA * SE) is true, and the unconditional arc holds the
# only rising delay, so no rising edge reached a gated register and the lanes' scan segments had no timed path.
# The constant therefore goes on the scan flops' SE pins, and the clock gates' SE pins stay unknown.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
  if {[llength $scan_flops]} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  }
}

say "flat_timing: grd_slice $mode at the $corner corner, [expr {$parasitics ? {with parasitics, propagated clocks} : {no parasitics, ideal clocks}}]"
say "flat_timing: netlists $::env(NETLISTS)"

# Bus segments
# Each segment is timed through the partition pins that it crosses, once for every placement. SEGMENTS replaces
# the list, as in the bad-input run.
set segments {
  visibility lane {vin_valid vin_sample* vin_phase* vin_cell* vin_first vin_last vin_slot vin_buffer vin_refill}
  fill lane {fill_*}
  credit lane {vin_credit}
  release lane {vin_release*}
  flush lane {flush_req flush_valid flush_data* flush_origin* flush_row* flush_buffer}
  grant lane {flush_grant}
  tile_close merge {tile_close_*}
  tile_free merge {tile_free_*}
}
# Synthesized netlists carry no chains yet, so their scan ports are left out.
set stitched [expr {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]] > 0}]
if {$mode eq "shift" && $stitched} {
  lappend segments scan lane {scan_in* scan_out*} scan merge {scan_in* scan_out*}
}
if {!$stitched} {
  say "flat_timing: no scan flops in these netlists, so scan ports are not judged"
}
if {[info exists ::env(SEGMENTS)]} {
  set segments $::env(SEGMENTS)
}

# Worst path through the pins as {slack startpoint endpoint}, empty without one
proc worst_path {pins side} {
  set worst ""
  foreach path_end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

proc picoseconds {seconds} {
  return [expr {$seconds eq "" ? "none" : [format %.1f [expr {$seconds * 1e12}]]}]
}

proc csv_field {text} {
  return "\"[string map {\" \"\"} $text]\""
}

say ""
say [format "%-11s %-8s %10s %10s" segment placement "setup, ps" "hold, ps"]
set failures 0
set rows {}
foreach {segment side patterns} $segments {
  set placements [expr {$side eq "lane" ? $lanes : {u_merge}}]
  foreach placement $placements {
    set pins {}
    foreach pattern $patterns {
      set matched [get_pins -quiet $placement/$pattern]
      if {[llength $matched] == 0} {
        say "flat_timing: $pattern matches no pin of $placement"
        incr failures
      }
      lappend pins {*}$matched
    }
    set setup ""
    set hold ""
    if {[llength $pins]} {
      set setup [worst_path $pins max]
      set hold [worst_path $pins min]
    }
    set setup_slack [lindex $setup 0]
    set hold_slack [lindex $hold 0]
    set verdict ""
    if {$setup eq "" || $hold eq "" || $setup_slack < 0 || $hold_slack < 0} {
      set verdict "  FAIL"
      incr failures
    }
    say [format "%-11s %-8s %10s %10s%s" $segment $placement [picoseconds $setup_slack] [picoseconds $hold_slack] \
      $verdict]
    foreach {check path} [list setup $setup hold $hold] {
      if {$path eq ""} {
        say "flat_timing: no timed path through $segment at $placement for $check"
      }
    }

    # SS rows give setup and FF rows hold.
    set path [expr {$corner eq "slow" ? $setup : $hold}]
    lassign $path slack startpoint endpoint
    lappend rows [join [list $segment $placement $mode [expr {$corner eq "slow" ? "SS" : "FF"}] \
      [expr {$corner eq "slow" ? "setup" : "hold"}] [picoseconds $slack] [csv_field $startpoint] \
      [csv_field $endpoint]] ,]
  }
}

set table [open $out_dir/segments.$corner.$mode.csv w]
puts $table "segment,placement,mode,corner,check,slack_ps,startpoint,endpoint"
foreach row $rows {
  puts $table $row
}
close $table

# Port budgets of the partitions
# The budgets count from the mean clock arrival at the partition's own registers, on clk. The arrival at an
# input is taken at the first load inside, which charges the whole outside wire to the outside.
proc toml_blocks {file header} {
  set blocks {}
  set inside 0
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {[string match {\[*} $line]} {
      if {$inside} {
        lappend blocks $current
      }
      set inside [expr {$line eq "\[\[$header\]\]"}]
      set current {}
    } elseif {$inside && [regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
      if {[regexp {^"([^"]*)"$} $value -> text]} {
        dict set current $key $text
      } else {
        dict set current $key [string map {\[ "" \] "" , " " \" ""} $value]
      }
    }
  }
  close $stream
  if {$inside} {
    lappend blocks $current
  }
  return $blocks
}

# As in sign-off, a name without '*' is a plain name, brackets included, and '*' is the only wildcard.
proc name_matches {pattern name} {
  if {[string first * $pattern] < 0} {
    return [expr {$pattern eq $name}]
  }
  return [string match [string map {\[ \\[ \] \\] ? \\?} $pattern] $name]
}

proc binding {entries name key} {
  global mode
  foreach entry $entries {
    if {[dict exists $entry $key] && [name_matches [dict get $entry name] $name] &&
        (![dict exists $entry modes] || $mode in [dict get $entry modes])} {
      return $entry
    }
  }
  return ""
}

# Worst arrival and slack for each edge at a leaf pin, as {edge {arrival slack}} in seconds
proc edge_times {pin side} {
  set times {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${side}_$edge]
    set slack [get_property $pin slack_${side}_$edge]
    if {[string is double -strict $arrival] && [string is double -strict $slack] && abs($slack) < 1e6} {
      dict set times $edge [list [expr {$arrival * 1e-12}] [expr {$slack * 1e-12}]]
    }
  }
  return $times
}

# Leaf pins on the flat net of a partition pin, split by side of the boundary
proc boundary_pins {pin placement} {
  set inside_drivers {}
  set inside_loads {}
  set outside_loads {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_leaf] && ![$other is_top_level_port]} {
      continue
    }
    set inside [string match $placement/* [get_full_name $other]]
    if {$inside && [$other is_driver]} {
      lappend inside_drivers $other
    } elseif {$inside && [$other is_load]} {
      lappend inside_loads $other
    } elseif {[$other is_load]} {
      lappend outside_loads $other
    }
  }
  $pins finish
  return [list $inside_drivers $inside_loads $outside_loads]
}

# Times at the boundary of an input (arrival at each inside load) or of an output (required time, the driver's
# arrival plus the slack at a far load), each with the slack of its path, as a list of {time slack} in seconds
proc boundary_times {pin placement direction side} {
  lassign [boundary_pins $pin $placement] drivers loads outside
  set times {}
  if {$direction eq "input"} {
    foreach load $loads {
      dict for {edge pair} [edge_times $load $side] {
        lappend times $pair
      }
    }
    return $times
  }
  foreach driver $drivers {
    set launched [edge_times $driver $side]
    foreach load $outside {
      dict for {edge pair} [edge_times $load $side] {
        if {![dict exists $launched $edge]} {
          continue
        }
        set slack [lindex $pair 1]
        set arrival [lindex [dict get $launched $edge] 0]
        set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
        lappend times [list $required $slack]
      }
    }
  }
  return $times
}

# Mean clock arrival at each instance's registers, from the procedure that the SDC sourced
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set latencies [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set instance [lindex [split [get_full_name $pin] /] 0]
    dict lappend latencies [list $instance $clock] [lindex [dict values $corners] 0]
  }
}

# Ideal clocks arrive at every register at the edge itself.
proc mean_arrival {instance clock} {
  global latencies parasitics
  if {!$parasitics} {
    return 0.0
  }
  set key [list $instance $clock]
  if {![dict exists $latencies $key]} {
    return ""
  }
  set values [dict get $latencies $key]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

say ""
say [format "%-9s %-14s %-6s %-8s %5s %12s %12s %12s %12s" level budget key placement ports "max, ns" "budget" "min, ns" "budget"]
set budget_rows {}
foreach level {grd_lane grd_merge} {
  set config signoff/$level.toml
  set entries [toml_blocks $config timing.port]
  set clocks {}
  foreach file [concat [glob -nocomplain signoff/$level.limits.toml] $config] {
    lappend clocks {*}[toml_blocks $file timing.clock]
  }
  set uncertainty [dict get [binding $clocks clk uncertainty_ns] uncertainty_ns]
  set hold_uncertainty [expr {[lindex $uncertainty 0] * 1e-9}]
  set setup_uncertainty [expr {[lindex $uncertainty 1] * 1e-9}]
  set period [[get_clocks clk] period]

  foreach placement [dict get $instances $level] {
    set mean [mean_arrival $placement clk]
    if {$mean eq ""} {
      fail "no registers of $placement on clk"
    }
    set results [dict create]
    set bits [dict create]
    set untimed {}
    foreach pin [get_pins $placement/*] {
      set name [get_full_name $pin]
      set port [string range $name [string length $placement/] end]
      set direction [get_property $pin direction]
      set key [expr {$direction eq "input" ? "input_ns" : "output_ns"}]
      set entry [binding $entries $port $key]
      if {$entry eq "" || $port in {clk scan_en} || (!$stitched && [string match scan_* $port])} {
        continue
      }
      lassign [dict get $entry $key] budget_min budget_max
      # Entries for single bits of one bus with one budget are reported as one group over their bit range.
      set label [dict get $entry name]
      if {[regexp {^(.*)\[(\d+)\]$} $label -> bus bit]} {
        set label "$bus\[bits\] $budget_min $budget_max"
        dict lappend bits $label $bit
      }
      set group [list $label $key]

      set late [boundary_times $pin $placement $direction max]
      set early [boundary_times $pin $placement $direction min]
      if {![llength $late] || ![llength $early]} {
        lappend untimed $port
        continue
      }

      # Outside delay as the partition sees it, worst over the pin's paths. Each path also gives the budget at
      # which the inside would have no slack left: the outside delay plus the path's slack for setup, minus it
      # for hold. A budget between the worst outside delay and that limit leaves both levels a share.
      set outside_max ""
      set limit_max ""
      foreach pair $late {
        lassign $pair time slack
        if {$direction eq "input"} {
          set outside [expr {$time - $mean}]
        } else {
          set outside [expr {$period + $mean - $setup_uncertainty - $time}]
        }
        set limit [expr {$outside + $slack}]
        if {$outside_max eq "" || $outside > $outside_max} {
          set outside_max $outside
        }
        if {$limit_max eq "" || $limit < $limit_max} {
          set limit_max $limit
        }
      }
      set outside_min ""
      set limit_min ""
      foreach pair $early {
        lassign $pair time slack
        if {$direction eq "input"} {
          set outside [expr {$time - $mean}]
        } else {
          set outside [expr {$mean + $hold_uncertainty - $time}]
        }
        set limit [expr {$outside - $slack}]
        if {$outside_min eq "" || $outside < $outside_min} {
          set outside_min $outside
        }
        if {$limit_min eq "" || $limit > $limit_min} {
          set limit_min $limit
        }
      }
      set outside_max [expr {$outside_max * 1e9}]
      set outside_min [expr {$outside_min * 1e9}]
      set limit_max [expr {$limit_max * 1e9}]
      set limit_min [expr {$limit_min * 1e9}]
      if {[dict exists $results $group]} {
        lassign [dict get $results $group] count worst_max worst_min - - inside_max inside_min
        dict set results $group [list [incr count] [expr {max($worst_max, $outside_max)}] \
          [expr {min($worst_min, $outside_min)}] $budget_min $budget_max [expr {min($inside_max, $limit_max)}] \
          [expr {max($inside_min, $limit_min)}]]
      } else {
        dict set results $group [list 1 $outside_max $outside_min $budget_min $budget_max $limit_max $limit_min]
      }
    }

    dict for {group result} $results {
      lassign $group name key
      if {[dict exists $bits $name]} {
        set range [lsort -integer [dict get $bits $name]]
        set name "[lindex [split $name {[}] 0]\[[lindex $range 0]:[lindex $range end]\]"
      }
      lassign $result count worst_max worst_min budget_min budget_max inside_max inside_min
      set verdict ""
      set worst_max [format %.3f $worst_max]
      set worst_min [format %.3f [expr {$worst_min + 0.0}]]
      if {$worst_max > $budget_max || $worst_min < $budget_min} {
        set verdict "  FAIL"
        incr failures
      }
      say [format "%-9s %-14s %-6s %-8s %5d %12.3f %12s %12.3f %12s%s" $level $name [string range $key 0 end-3] \
        $placement $count $worst_max "<= $budget_max" $worst_min ">= $budget_min" $verdict]
      lappend budget_rows [join [list $level [csv_field $name] [string range $key 0 end-3] $placement $mode \
        [expr {$corner eq "slow" ? "SS" : "FF"}] $count $worst_max $budget_max $worst_min $budget_min \
        [expr {$verdict eq "" ? "pass" : "fail"}] [format %.3f $inside_max] [format %.3f $inside_min]] ,]
    }

    # Scan ports are held by case analysis in functional mode, so they carry no path there.
    set missing {}
    foreach port $untimed {
      if {!($mode eq "func" && [string match scan_* $port])} {
        lappend missing $port
      }
    }
    if {[llength $missing]} {
      say "flat_timing: [llength $missing] ports of $placement carry no timed path: [lrange $missing 0 5]"
      incr failures
    }
  }
}

if {![llength $budget_rows]} {
  say "flat_timing: no port budget rows"
  incr failures
}
set table [open $out_dir/budgets.$corner.$mode.csv w]
puts $table "level,group,key,placement,mode,corner,ports,max_ns,budget_max_ns,min_ns,budget_min_ns,verdict,inside_max_ns,inside_min_ns"
foreach row $budget_rows {
  puts $table $row
}
close $table

say ""
if {$failures} {
  say "FLAT_TIMING FAIL: $corner $mode, $failures lines failed"
  exit 1
}
say "FLAT_TIMING PASS: $corner $mode"
close $report
