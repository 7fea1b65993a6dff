# ---------------------------------------------------------------------------
# metal_eco_timing.tcl : touched paths of a metal-only change, one mode
# ---------------------------------------------------------------------------

# Writes timing_MODE_CORNER.txt in the change's folder:
#   period CLOCK PS                    period of a port clock as timed
#   setup|hold SLACK_PS FROM TO        worst path through the touched nets
#   end PIN SETUP_PS HOLD_PS           an endpoint that the patch drives
#   insertion SPARE CLOCK EARLY LATE   a used spare flop's clock arrival
#   slew PIN SLEW LIMIT                a routed net's load over its limit
#   repair PIN KIND                    hold or slew repair to be mapped
source flow/common/setup.tcl
read_design final
use_extraction_rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set mode   $::env(MODE)
set corner $::env(CORNERS)
set db_block [ord::get_db_block]

proc read_lines {path} {
  set handle [open $path]
  set lines [lmap line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    set line
  }]
  close $handle
  return $lines
}

# ===========================================================================
# Touched pins
# ===========================================================================

# Paths are taken through the drivers of every routed net. A clock net's
# flops are taken as endpoints instead, since a clock net has no data path
# through it.
set through {}
set clock_ends {}
set net_pins [dict create]
foreach name [read_lines $results/metal_nets.txt] {
  set net [$db_block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict set net_pins $pin_name $name
    if {[$iterm isOutputSignal]} {
      if {[$net getSigType] eq "CLOCK"} {
        continue
      }
      lappend through $pin_name
    } elseif {[$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      foreach data {D SI} {
        if {[[$iterm getInst] findITerm $data] ne "NULL"} {
          lappend clock_ends "[[$iterm getInst] getName]/$data"
        }
      }
    }
  }
}
set through [get_pins -quiet $through]
set clock_ends [get_pins -quiet $clock_ends]

set out [open $results/timing_${mode}_$corner.txt w]
puts $out "# $block metal-only change, mode $mode, corner $corner"

# The report holds these against the grade's periods
foreach clock {tx_clk orx_clk} {
  puts $out [format "period %s %.2f" $clock [get_property [get_clocks $clock] period]]
}

proc worst {kind args} {
  global out
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set worst {}
  foreach end [find_timing_paths {*}$args -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $end slack]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# ===========================================================================
# Setup and hold
# ===========================================================================

foreach kind {setup hold} {
  set found {}
  if {[llength $through] > 0} {
    set found [worst $kind -through $through]
  }
  if {[llength $clock_ends] > 0} {
    set more [worst $kind -to $clock_ends]
    if {$found eq "" || ($more ne "" && [lindex $more 0] < [lindex $found 0])} {
      set found $more
    }
  }
  if {$found ne ""} {
    puts $out [format "%s %.1f %s %s" $kind [lindex $found 0] {*}[lrange $found 1 2]]
  }
}

# The patch's own endpoints, a new register's by the spare that holds it
set spare_of [dict create]
foreach entry [read_lines $results/spares_used.txt] {
  dict set spare_of [lindex $entry 0] [lindex $entry 1]
}
set handle [open $results/patch.txt]
set patch [read $handle]
close $handle
foreach end [dict get $patch endpoints] {
  if {[dict exists $end port]} {
    set name [dict get $end port]
    set pin [get_ports $name]
  } else {
    set inst [dict get $end inst]
    if {[dict exists $spare_of $inst]} {
      set inst [dict get $spare_of $inst]
    }
    set name $inst/[dict get $end pin]
    set pin [get_pins $name]
  }
  set slacks {}
  foreach delay {max min} {
    set path [find_timing_paths -to $pin -path_delay $delay]
    lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
  }
  puts $out "end $name [join $slacks]"
}

# Every endpoint behind the touched nets that misses hold takes a delay
# cell in front of it, the longer one when it misses by more than 15 ps
set ends {}
if {[llength $through] > 0} {
  foreach end [find_timing_paths -through $through -path_delay min -group_path_count 2000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
    lappend ends $end
  }
}
if {[llength $clock_ends] > 0} {
  foreach end [find_timing_paths -to $clock_ends -path_delay min -group_path_count 2000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
    lappend ends $end
  }
}
foreach end $ends {
  set slack [get_property $end slack]
  set pin [get_full_name [get_property $end endpoint]]
  if {![string match */* $pin]} {
    continue
  }
  puts $out [format "repair %s %s" $pin [expr {$slack < -15 ? "DLY4" : "DLY1"}]]
}

# ===========================================================================
# Slew
# ===========================================================================

# A load pin of a routed net over its slew limit takes a buffer in front
with_output_to_variable text {report_check_types -max_slew -violators -digits 1}
foreach line [split $text \n] {
  if {[regexp {^\s*(\S+/\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]
      && [dict exists $net_pins $pin]} {
    set net [$db_block findNet [dict get $net_pins $pin]]
    puts $out "slew $pin $slew $limit"
    if {[$net getSigType] ne "CLOCK" && [get_property [get_pins $pin] direction] eq "input"} {
      puts $out "repair $pin BUF4"
    }
  }
}

# ===========================================================================
# Spare flops
# ===========================================================================

foreach entry [read_lines $results/spares_joined.txt] {
  set spare [lindex $entry 0]
  with_output_to_variable text {report_arrival -digits 1 [get_pins $spare/CLK]}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $line -> clock early late]} {
      puts $out "insertion $spare $clock $early $late"
    }
  }
}
close $out
