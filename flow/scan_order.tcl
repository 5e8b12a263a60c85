# Scan chain tracing and restitching

# Find the scan inputs that a net reaches, through buffers and inverters
# Returns the SI pins found and the buffers passed on the way.
proc scan_loads {net} {
  set found {}
  set passed {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
        set output [[$cell findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend passed $cell
          lappend nets $output
        }
      }
    }
  }
  return [list $found $passed]
}

# Find the net and the pins that carry a chain's last output to its scan_out port
# The first pin is the port itself or the input of the first buffer on the way there. A buffer or inverter
# whose output also feeds other pins serves the function as well, so the second pin stays on the port's side
# of it: a new last flop may not take over that buffer's input, or the function would read the new flop.
proc chain_tail {bterm} {
  set sink $bterm
  set own_sink $bterm
  set net [$bterm getNet]
  set passed {}
  set shared 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "flow: [$bterm getName] has no driver"
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      return [list $net $sink $own_sink $passed]
    }
    set loads [expr {[llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]] +
                     [llength [$net getBTerms]]}]
    if {$loads > 1} {
      set shared 1
    }
    lappend passed $cell
    set sink [$cell findITerm A]
    if {!$shared} {
      set own_sink $sink
    }
    set net [$sink getNet]
  }
}

# Trace every chain and write the table for the order script
proc write_scan_table {table_file ports_file} {
  global block domain_of first_stages chain_heads chain_tails chain_buffers
  set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
  set table [open $table_file w]
  set ports [open $ports_file w]
  set chain_buffers {}
  for {set index 0} {$index < $chain_count} {incr index} {
    foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
      set box [[$block findBTerm $port] getBBox]
      puts $ports [format "%s %.3f %.3f" $port [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
        [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
    lassign [chain_tail [$block findBTerm "scan_out\[$index\]"]] tail_net tail_sink own_sink passed
    lappend chain_buffers {*}$passed
    dict set chain_tails $index [list $tail_net $tail_sink $own_sink]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous "-"
    set position 0
    while {$net ne $tail_net} {
      lassign [scan_loads $net] found passed
      lappend chain_buffers {*}$passed
      if {[llength $found] != 1} {
        error "flow: chain $index reaches [llength $found] scan inputs after $previous"
      }
      set si [lindex $found 0]
      if {$position == 0} {
        dict set chain_heads $index [$si getNet]
      }
      set flop [$si getInst]
      set name [$flop getName]
      puts $table [scan_row $flop $index $position $previous]
      set previous $name
      set net [[$flop findITerm QN] getNet]
      incr position
    }
    puts "flow: chain $index traced, $position flops"
  }
  close $table
  close $ports
}

# Write one flop's row: place, clock arrival, output delay, scan input requirement, clock gate and clock path
proc scan_row {flop index position previous} {
  global domain_of first_stages
  set name [$flop getName]
  lassign [$flop getLocation] x y
  set arrival [get_property [get_pins $name/CLK] arrival_min_rise]
  set output [get_pins $name/QN]
  set clock_to_output [expr {min([get_property $output arrival_min_rise], [get_property $output arrival_min_fall]) - $arrival}]
  set si [get_pins $name/SI]
  set si_arrival [expr {min([get_property $si arrival_min_rise], [get_property $si arrival_min_fall])}]
  set required [expr {$si_arrival - [get_property $si slack_min] - $arrival}]
  set tree {}
  set domain ""
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set port [[lindex [$net getBTerms] 0] getName]
      lappend tree $port 0.0
      if {$domain eq ""} {
        set domain $port
      }
      break
    }
    set cell [$driver getInst]
    if {$domain eq "" && [$cell findITerm GCLK] ne "NULL"} {
      set domain [$cell getName]
    }
    set pin [[$driver getMTerm] getName]
    lappend tree [$cell getName] [format %.2f [get_property [get_pins [$cell getName]/$pin] arrival_min_rise]]
    set net [[$cell findITerm [expr {[$cell findITerm GCLK] ne "NULL" ? "CLK" : "A"}]] getNet]
  }
  return [format "%s %d %d %.3f %.3f %.2f %.2f %.2f %d %s %s %s" $name $index $position [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}] $arrival $clock_to_output $required [dict exists $first_stages $flop] $previous $domain $tree]
}

# Connect every chain in its new order, then remove buffers that no longer drive anything
proc restitch_chains {order_file} {
  global block chain_heads chain_tails chain_buffers
  set file [open $order_file]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  foreach line $lines {
    set names [lassign $line index]
    set flops [lmap name $names {$block findInst $name}]
    foreach flop $flops {
      [$flop findITerm SI] disconnect
    }
    set net [dict get $chain_heads $index]
    foreach flop $flops {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }
    # A chain that ends on a new flop leaves any buffer that the function shares
    lassign [dict get $chain_tails $index] tail_net tail own_tail
    if {$net ne $tail_net} {
      set tail $own_tail
    }
    $tail disconnect
    $tail connect $net
  }

  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach cell $chain_buffers {
      if {[$cell isDoNotTouch] || [$cell getName] eq ""} {
        continue
      }
      set output [[$cell findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
        continue
      }
      set chain_buffers [lsearch -all -inline -not -exact $chain_buffers $cell]
      odb::dbInst_destroy $cell
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
      break
    }
  }
  puts "flow: chains restitched, $removed buffers left without load removed"
}
