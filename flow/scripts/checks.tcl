# SDC WITH EVERY NAME MATCHED
# A name that matches nothing only warns in OpenSTA, and its constraint silently vanishes, so
# any warning while the SDC is read stops the stage.
proc read_sdc_strict {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-\d+\][^\n]*} $messages warning]} {
    error "$file: $warning"
  }
}

# TIMING COVERAGE
# check_setup returns nothing useful, so its printed findings are the verdict.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} {
    error "timing setup is incomplete:\n$messages"
  }
  puts "timing check: every endpoint constrained and clocked"
}

# MACRO LEGALITY
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      error "macro $name is off the site and row grid"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
    lappend placed $inst
  }
  puts "macro check: [llength $placed] macros fixed, on grid, inside the core and apart"
}

# STANDARD CELL LEGALITY
proc check_cells {} {
  utl::teeStringBegin
  set failed [catch {check_placement -verbose} message]
  set messages [utl::teeStringEnd]
  if {$failed} {
    error "placement is not legal: $message\n$messages"
  }
  puts "placement check: every cell legal"
}

# SUPPLY CONNECTIONS
# Every supply pin needs its net, and the grid of each net must reach every pin on it.
proc check_supplies {nets report_dir} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $nets} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins off the grid nets, first [lindex $open 0]"
  }
  foreach net $nets {
    utl::teeStringBegin
    set failed [catch {check_power_grid -net $net -error_file [file join $report_dir grid_$net.rpt]} message]
    set messages [utl::teeStringEnd]
    if {$failed || [regexp {\[WARNING PSM-\d+\][^\n]*} $messages message]} {
      error "grid of $net does not reach every supply pin: $message"
    }
  }
  puts "supply check: every supply pin on [join $nets { and }], and both grids whole"
}
