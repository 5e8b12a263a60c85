# Kit and stage helpers

source [file join [file dirname [info script]] settings.tcl]

# A speed grade's settings follow the released grade's and change some of them
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
  source $::env(FLOW_GRADE_SETTINGS)
}

proc read_kit {} {
  global tech_lef cell_lefs macro_lef macro_lib lib_dir corner_codes vt_names dont_use_cells

  # Read the layout views
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef

  # Read the timing views by corner
  # The register file has only a typical view, which serves every corner under the constraints' derate.
  define_corners {*}[dict keys $corner_codes]
  dict for {corner code} $corner_codes {
    foreach vt $vt_names {
      foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $code]
      }
    }
    read_liberty -corner $corner $macro_lib
  }

  set_dont_use $dont_use_cells
}

# Load the database of an earlier stage with its constraints
proc load_stage {database} {
  global main_sdc rc_script signal_layers clock_layers
  read_kit
  puts "flow: reading $database"
  read_db $database
  read_constraints $main_sdc
  source $rc_script
  if {[ord::db_has_core_rows]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
  }
}

# Read constraints and stop on any name that matches nothing
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "flow: $sdc failed: $message"
  }
  set misses [regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matches nothing|no .* matched)} $text]
  if {$misses} {
    error "flow: $sdc names $misses objects that match nothing"
  }
}

# Stop on an endpoint that no constraint reaches
# An input port that the logic never reads counts as an endpoint of its own once the port budgets take a
# reference pin after the tree. Such ports are named and passed over; every other endpoint stops the flow.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set text [utl::teeStringEnd]
  set block [ord::get_db_block]
  set unread {}
  set open 0
  foreach line [split $text "\n"] {
    if {[regexp -nocase {^(\[WARNING[^]]*\] )?Warning: There are \d+ unconstrained endpoints} $line]} {
      continue
    }
    if {[regexp -nocase {^(\[WARNING[^]]*\] )?Warning} $line]} {
      incr open
      continue
    }
    set name [string trim $line]
    if {$name eq "" || [string first " " $name] >= 0} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
        ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      lappend unread $name
    } else {
      incr open
    }
  }
  if {[llength $unread]} {
    puts "flow: [llength $unread] input ports are read by no cell: $unread"
  }
  if {$open} {
    error "flow: the constraints leave paths open"
  }
}

# Stop on a supply net with a part that no pin feeds
proc check_supplies {args} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      error "flow: supply $net is not connected: $message"
    }
  }
  check_supply_pins
}

# Stop on a supply pin of a cell that is on no net
proc check_supply_pins {} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
      }
    }
  }
  if {$loose} {
    error "flow: $loose supply pins are on no net"
  }
}

# Save a stage as a database and DEF
proc save_stage {name} {
  global out_dir
  write_db $out_dir/$name.odb
  write_def $out_dir/$name.def
  puts "flow: wrote $out_dir/$name.odb and .def"
}

# Report the worst paths and the figures of a stage
proc report_stage {name} {
  global out_dir
  set report $out_dir/$name.timing.rpt
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_design_area
}

# Find the clock port behind a register, through clock gates, buffers and inverters
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  error "flow: no clock port reaches [$inst getName]"
}

# Find the register that drives a pin, through buffers and inverters
proc driving_register {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[$cell findITerm CLK] ne "NULL"} {
      return $cell
    } else {
      return ""
    }
  }
  return ""
}

# Map each scan flop to the clock port behind it
proc scan_flop_clocks {} {
  set domain_of {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
      dict set domain_of $inst [clock_source $inst]
    }
  }
  return $domain_of
}

# Mark the flops that take their data straight from a register of the other clock
proc synchronizer_first_stages {domain_of} {
  set first_stages {}
  dict for {inst clock} $domain_of {
    set source [driving_register [$inst findITerm D]]
    if {$source ne "" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne $clock} {
      dict set first_stages $inst 1
    }
  }
  return $first_stages
}

# Find the earliest clock arrival of each register behind each clock gate of a clock, by gate
proc branch_arrivals {clock} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL" ||
        [clock_source $inst] ne $clock} {
      continue
    }
    set branch $clock
    set net [$clock_pin getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set cell [$driver getInst]
      if {[$cell findITerm GCLK] ne "NULL"} {
        set branch [$cell getName]
        break
      }
      set net [[$cell findITerm A] getNet]
    }
    dict lappend arrivals $branch [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
  }
  return $arrivals
}

proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

# Report the mean earliest clock arrival of the registers behind each clock gate of a clock
proc report_branch_arrivals {clock} {
  dict for {branch arrivals} [branch_arrivals $clock] {
    puts [format "flow: %s branch %s, %d registers, mean earliest arrival %.1f ps" $clock $branch \
      [llength $arrivals] [mean $arrivals]]
  }
}
