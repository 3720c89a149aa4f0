# Scan chains of one stitched level, traced in its database, and the netlist and testbench setup to shift them
#   DESIGN=grd_lane SCAN_DB=build/grd_lane/place.odb OUT_DIR=build/checks/grd_lane/scan openroad -exit scripts/scan_chains.tcl
# At the slice, PARTITION_CHAINS names the partitions' own chains.txt files.

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

if {![file exists $::env(SCAN_DB)]} {
  puts "scan_chains: $::env(SCAN_DB) does not exist"
  exit 1
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  puts "scan_chains: $::env(SCAN_DB) holds [$block getName], not $design"
  exit 1
}

# Partition chains
# Each line of a partition's chains.txt reads: master, chain, flops, inversions.
set partition_chains [dict create]
if {[info exists ::env(PARTITION_CHAINS)]} {
  foreach file $::env(PARTITION_CHAINS) {
    set stream [open $file]
    foreach line [split [read $stream] \n] {
      if {[llength $line] == 4} {
        lassign $line master chain flops inversions
        dict set partition_chains $master $chain [list $flops $inversions]
      }
    }
    close $stream
  }
}

proc fail {message} {
  puts "scan_chains: $message"
  exit 1
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Everything that a net reaches through buffers and inverters: scan inputs of flops and partitions, and
# scan_out ports, each with the number of inverters on the way.
proc scan_loads {net inverters} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] $inverters]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] && [string match scan_in* $pin]} {
      lappend found [list partition $iterm $inverters]
    } elseif {$pin eq "SI" && [string match SDF* [$master getName]]} {
      lappend found [list flop $inst $inverters]
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName]] && [output_net $inst] ne "NULL"} {
      set next_inverters [expr {[string match INV* [$master getName]] ? $inverters + 1 : $inverters}]
      lappend found {*}[scan_loads [output_net $inst] $next_inverters]
    }
  }
  return $found
}

# Chain tracing
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] && [$bterm getIoType] eq "INPUT"} {
    lappend scan_inputs $index
  }
}
set scan_inputs [lsort -integer $scan_inputs]
if {[llength $scan_inputs] == 0 || [lindex $scan_inputs end] != [llength $scan_inputs] - 1} {
  fail "$design has scan_in bits {$scan_inputs}, not 0 upwards"
}

set chains {}
set on_chain [dict create]
foreach index $scan_inputs {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net eq "NULL"} {
    fail "scan_in\[$index\] of $design is not connected"
  }
  set flops 0
  set own_flops 0
  set inversions 0
  set ending ""
  while {$ending eq ""} {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      fail "chain $index of $design branches or stops after $flops flops: [llength $loads] scan loads"
    }
    lassign [lindex $loads 0] kind object inverters
    incr inversions $inverters
    switch $kind {
      port {
        set ending $object
      }
      flop {
        if {[dict exists $on_chain [$object getName]]} {
          fail "chain $index of $design runs into [$object getName] a second time"
        }
        dict set on_chain [$object getName] $index
        incr flops
        incr own_flops
        incr inversions
        set net [[$object findITerm QN] getNet]
      }
      partition {
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        regexp {\[([0-9]+)\]} [[$object getMTerm] getName] -> inner
        if {![dict exists $partition_chains $master $inner]} {
          fail "chain $index of $design enters [$inst getName] on scan_in\[$inner\], whose chain is not known"
        }
        lassign [dict get $partition_chains $master $inner] inner_flops inner_inversions
        incr flops $inner_flops
        incr inversions $inner_inversions
        set inner_out [$inst findITerm "scan_out\[$inner\]"]
        if {$inner_out eq "NULL" || [$inner_out getNet] eq "NULL"} {
          fail "scan_out\[$inner\] of [$inst getName] is not connected"
        }
        set net [$inner_out getNet]
      }
    }
    if {$net eq "NULL"} {
      fail "chain $index of $design stops at an unconnected output after $flops flops"
    }
  }
  if {$ending ne "scan_out\[$index\]"} {
    fail "scan_in\[$index\] of $design leads to $ending"
  }
  lappend chains [list $index $flops $inversions $own_flops]
}

# Every scan flop of the level must be on a chain.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set off_chain [expr {$scan_flops - [dict size $on_chain]}]
puts "scan_chains: $design has $scan_flops scan flops, $off_chain off every chain"
if {$off_chain != 0} {
  fail "$off_chain scan flops of $design are on no chain"
}

set stream [open $out_dir/chains.txt w]
foreach chain $chains {
  lassign $chain index flops inversions own_flops
  puts "scan_chains: $design chain $index has $flops flops ($own_flops of its own) and $inversions inversions"
  puts $stream "$design $index $flops $inversions"
}
close $stream

# Netlist, with empty modules for cells that have no signal pins (taps, fill, decap)
write_verilog $out_dir/netlist.v
set stream [open $out_dir/physical_cells.v w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      puts $stream "module [$master getName];\nendmodule"
    }
  }
}
close $stream

# Testbench setup: chain figures and the level's instance, with every other input held low
set longest 0
set lengths {}
set inverted {}
foreach chain [lreverse $chains] {
  lassign $chain index flops inversions
  lappend lengths "32'd$flops"
  lappend inverted [expr {$inversions % 2}]
  set longest [expr {max($longest, $flops)}]
}
set count [llength $chains]

set widths [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
  set sig [[$bterm getNet] getSigType]
  if {$sig in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bit 0
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> name bit]} {
    incr bit
  } else {
    set bit 1
  }
  dict set widths $name [expr {[dict exists $widths $name] ? max([dict get $widths $name], $bit) : $bit}]
  dict set directions $name [$bterm getIoType]
}

# Ports: scan enable and test mode on, resets held inactive as the shift constraints assume, other inputs low
set connections {}
foreach name [lsort [dict keys $widths]] {
  set width [dict get $widths $name]
  switch -glob -- $name {
    clk - pclk { set value clock }
    scan_en - test_mode { set value 1'b1 }
    rst_n - presetn { set value 1'b1 }
    scan_in { set value scan_in }
    scan_out { set value scan_out }
    default {
      set value [expr {[dict get $directions $name] eq "INPUT" ? "{${width}{1'b0}}" : ""}]
    }
  }
  lappend connections "    .$name\($value\)"
}

set stream [open $out_dir/scan_chains.vh w]
puts $stream "localparam CHAINS = $count;"
puts $stream "localparam LONGEST = $longest;"
puts $stream "localparam \[32*CHAINS-1:0\] LENGTHS = {[join $lengths {, }]};"
puts $stream "localparam \[CHAINS-1:0\] INVERTED = $count'b[join $inverted {}];"
close $stream

set stream [open $out_dir/scan_instance.vh w]
puts $stream "$design dut ("
puts $stream [join $connections ",\n"]
puts $stream ");"
close $stream
