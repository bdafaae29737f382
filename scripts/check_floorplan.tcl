set level $::env(LEVEL)
set check $::env(CHECK)
set database $::env(ODB)
set failures 0
set passes 0

# CHAIN COUNTS
set channel [open rtl/btag_pkg.sv]
set package [read $channel]
close $channel
foreach name {ENGINE_SCAN_CHAINS SPINE_SCAN_CHAINS CTL_SCAN_CHAINS ENGINES} {
  if {![regexp "localparam int $name = (\\d+);" $package -> value]} {
    error "btag_pkg.sv has no $name"
  }
  set chain_count($name) $value
}

proc judge {name ok text} {
  global failures passes
  if {$ok} {
    incr passes
    puts "PASS $name: $text"
  } else {
    incr failures
    puts "FAIL $name: $text"
  }
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc box_um {block box} {
  return [list [microns $block [$box xMin]] [microns $block [$box yMin]] \
    [microns $block [$box xMax]] [microns $block [$box yMax]]]
}

proc flow_text {files} {
  set text ""
  foreach file $files {
    set channel [open $file]
    append text [read $channel] "\n"
    close $channel
  }
  return $text
}

proc pin_side {block bterm} {
  set die [box_um $block [$block getDieArea]]
  lassign $die die_west die_south die_east die_north
  set bpins [$bterm getBPins]
  if {![llength $bpins]} { return "none" }
  set boxes [[lindex $bpins 0] getBoxes]
  set box [lindex $boxes 0]
  lassign [box_um $block $box] west south east north
  set layer [[$box getTechLayer] getName]
  if {abs($east - $die_east) < 0.01} { return "east $layer [expr {($south + $north) / 2}]" }
  if {abs($west - $die_west) < 0.01} { return "west $layer [expr {($south + $north) / 2}]" }
  if {abs($north - $die_north) < 0.01} { return "north $layer [expr {($west + $east) / 2}]" }
  if {abs($south - $die_south) < 0.01} { return "south $layer [expr {($west + $east) / 2}]" }
  return "inside $layer 0"
}

proc port_base {name} {
  regsub {\[\d+\]$} $name {} base
  return $base
}

# Counts the flops of each scan chain from scan_in[k] through SI and QN to scan_out[k], passing
# through buffers and inverters that the flow adds.
proc trace_chains {block} {
  set lengths {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { continue }
    set net [$bterm getNet]
    set count 0
    set steps 0
    set end ""
    while {$net ne "NULL" && $steps < 100000} {
      incr steps
      set next "NULL"
      foreach out [$net getBTerms] {
        if {[$out getIoType] eq "OUTPUT"} { set end [$out getName] }
      }
      if {$end ne ""} { break }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^SDFH} $master] && $pin eq "SI"} {
          incr count
          set next [[$inst findITerm QN] getNet]
          break
        }
        # A hardened block's chains are judged at its own level, so the trace steps over it.
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
          set next [[$inst findITerm "scan_out\[$bit\]"] getNet]
          break
        }
        if {[regexp {^(BUF|INV|HB)} $master] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
          set next [[$inst findITerm Y] getNet]
          break
        }
      }
      set net $next
    }
    lappend lengths [list $index $count $end]
  }
  return [lsort -integer -index 0 $lengths]
}

proc judge_chains {block chains} {
  set lengths [trace_chains $block]
  set flops 0
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} { incr flops }
  }
  set chained 0
  set longest 0
  set broken {}
  foreach entry $lengths {
    lassign $entry index count end
    incr chained $count
    set longest [expr {max($longest, $count)}]
    if {$end ne "scan_out\[$index\]"} { lappend broken $index }
  }
  judge chains/count [expr {[llength $lengths] == $chains}] "[llength $lengths] chains, $chains planned"
  judge chains/length [expr {$longest <= 300 && $longest > 0}] "longest chain $longest flops, at most 300"
  judge chains/ends [expr {![llength $broken]}] "chains that miss their own scan_out: [expr {[llength $broken] ? $broken : {none}}]"
  judge chains/complete [expr {$chained == $flops}] "$chained of $flops scan flops on a chain"
}

# HALO
# No standard cell may lie closer to a macro than the keep-out.
proc judge_halo {block keepout} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [box_um $block [$inst getBBox]] }
  }
  set worst 1e9
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} { continue }
    lassign [box_um $block [$inst getBBox]] west south east north
    foreach macro $macros {
      lassign $macro macro_west macro_south macro_east macro_north
      set dx [expr {max(0.0, max($macro_west - $east, $west - $macro_east))}]
      set dy [expr {max(0.0, max($macro_south - $north, $south - $macro_north))}]
      set worst [expr {min($worst, max($dx, $dy))}]
    }
  }
  judge keepout [expr {$worst >= $keepout - 0.01}] [format "nearest cell %.2f um from a macro, keep-out %.2f um" $worst $keepout]
}

# ENGINE
proc check_engine {floorplan_db} {
  read_db $floorplan_db
  set block [ord::get_db_block]
  lassign [box_um $block [$block getDieArea]] die_west die_south die_east die_north
  lassign [box_um $block [$block getCoreArea]] core_west core_south core_east core_north
  set width [expr {$die_east - $die_west}]
  set height [expr {$die_north - $die_south}]

  # utilization and outline
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} { continue }
    set area [expr {$area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  }
  set utilization [expr {100 * $area / ($core_east - $core_west) / ($core_north - $core_south)}]
  judge utilization [expr {abs($utilization - 54.0) <= 1.0}] [format "starting utilization %.1f%%, target 54%%" $utilization]
  set aspect [expr {$height / $width}]
  judge aspect [expr {$aspect >= 1.25 && $aspect <= 1.35}] [format "outline %.2f x %.2f um, height %.2f times the width" $width $height $aspect]

  # pins
  set misplaced {}
  set clock_y 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    lassign [pin_side $block $bterm] side layer along
    if {$side ne "east" || $layer ne "M4"} { lappend misplaced "[$bterm getName] $side $layer" }
    if {[$bterm getName] eq "clk"} { set clock_y $along }
  }
  judge pins/side [expr {![llength $misplaced]}] "signal pins off the east edge or off M4: [expr {[llength $misplaced] ? [lrange $misplaced 0 4] : {none}}]"
  judge pins/tap [expr {abs($clock_y - $height / 2) <= 1.0}] [format "clock tap at %.2f um, mid-height %.2f um" $clock_y [expr {$height / 2}]]

  # macros
  set west_column {}
  set east_column {}
  set vertex {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    lassign [box_um $block [$inst getBBox]] west south east north
    if {$master eq "fakeram_256x64"} {
      if {$west < $core_west + 1.0} {
        lappend west_column [$inst getOrient]
      } else {
        lappend east_column [$inst getOrient]
      }
    }
    if {$master eq "fakeram7_64x28"} { lappend vertex [$inst getOrient] }
  }
  judge macros/west_column [expr {$west_column eq {MY MY}}] "west bank column orientations $west_column, pins facing east"
  judge macros/east_column [expr {$east_column eq {R0 R0}}] "east bank column orientations $east_column, pins facing west"
  judge macros/vertex [expr {[llength $vertex] == 1}] "vertex table placed once"
  judge_halo $block 1.9

  # flow settings
  set text [flow_text [glob flow/cone_engine/*.tcl]]
  judge layers/signal [regexp {set_routing_layers -signal M2-M5 -clock M2-M5} $text] "engine signal and clock routing on M2-M5"
  judge layers/grid [expr {![regexp {M[6-9]} [flow_text flow/cone_engine/pdn.tcl]]}] "engine grid below M6"
}

# TOP
proc check_top {floorplan_db} {
  read_db $floorplan_db
  set block [ord::get_db_block]
  lassign [box_um $block [$block getDieArea]] die_west die_south die_east die_north
  set middle [expr {($die_west + $die_east) / 2}]

  # engines and channels
  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cone_engine"} {
      dict set engines [$inst getName] [list [$inst getOrient] {*}[box_um $block [$inst getBBox]]]
    }
  }
  judge engines/count [expr {[dict size $engines] == 4}] "[dict size $engines] engine copies"
  foreach {name orientation} {u_engine_nw R0 u_engine_sw R0 u_engine_ne MY u_engine_se MY} {
    set placed [expr {[dict exists $engines $name] ? [lindex [dict get $engines $name] 0] : "missing"}]
    judge engines/$name [expr {$placed eq $orientation}] "$name is $placed, planned $orientation"
  }
  foreach {north south} {u_engine_nw u_engine_sw u_engine_ne u_engine_se} {
    if {![dict exists $engines $north] || ![dict exists $engines $south]} { continue }
    set channel [expr {[lindex [dict get $engines $north] 2] - [lindex [dict get $engines $south] 4]}]
    judge channel/$north [expr {$channel >= 0 && $channel <= 12.0}] [format "channel under %s %.2f um, at most 12 um" $north $channel]
  }

  # pins
  set sides {trk south seed south ctl south scan south clk south rst_n south score north clu_in west clu_out east}
  set misplaced {}
  set clock_x 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    lassign [pin_side $block $bterm] side layer along
    set planned ""
    foreach {prefix edge} $sides {
      if {[string match "${prefix}*" $name]} { set planned $edge; break }
    }
    if {$planned ne "" && $side ne $planned} { lappend misplaced "$name $side" }
    if {[string match clu_* $name] && $layer ne "M6"} { lappend misplaced "$name $layer" }
    if {$name eq "clk"} { set clock_x $along }
  }
  judge pins/side [expr {![llength $misplaced]}] "pins off their planned edge or layer: [expr {[llength $misplaced] ? [lrange $misplaced 0 4] : {none}}]"
  judge pins/clock [expr {abs($clock_x - $middle) <= 2.0}] [format "clock pin at x %.2f um, spine centre %.2f um" $clock_x $middle]

  # event store
  set stores {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
      lappend stores [list [lindex [box_um $block [$inst getBBox]] 1] [$inst getOrient]]
    }
  }
  set stores [lsort -real -index 0 $stores]
  judge store/orientation [expr {[lmap entry $stores {lindex $entry 1}] eq {MX R0}}] "event store lower and upper orientations [lmap entry $stores {lindex $entry 1}], pins west, read rows meeting"

  # flow settings
  set text [flow_text [glob flow/btag_top/*.tcl]]
  judge layers/signal [regexp {set_routing_layers -signal M2-M7} $text] "top signal routing on M2-M7"
  judge layers/grid [regexp {M8} [flow_text flow/btag_top/pdn.tcl]] "top grid mesh on M8 and M9"
}

# One database a session, because OpenROAD reads a second one only into a fresh session.
switch "$level $check" {
  "cone_engine floorplan" { check_engine $database }
  "btag_top floorplan" { check_top $database }
  "cone_engine chains" {
    read_db $database
    judge_chains [ord::get_db_block] $chain_count(ENGINE_SCAN_CHAINS)
  }
  "btag_top chains" {
    read_db $database
    judge_chains [ord::get_db_block] [expr {$chain_count(ENGINES) * $chain_count(ENGINE_SCAN_CHAINS) + $chain_count(SPINE_SCAN_CHAINS) + $chain_count(CTL_SCAN_CHAINS)}]
  }
  default { error "unknown check $level $check" }
}

puts "floorplan check $level $check: $passes passed, $failures failed"
if {$failures || !$passes} {
  exit 1
}
