# Timing of a routed partition for the ECO's records: slack of both modes at SS and FF,
# the worst paths into the changed registers, and the clock arrivals of the port registers

source $::env(PART_SETTINGS)
set stage_corners $repair_corners
source $::env(PART_FLOW)/setup.tcl
read_db $::env(ECO_TIMING_FINAL)/$design.odb
foreach timing_corner [sta::corners] {
  read_spef -corner [$timing_corner name] $::env(ECO_TIMING_FINAL)/$design.spef
}
set out $::env(ECO_TIMING_OUT)
file mkdir $out
read_repair_constraints
report_slack_table $out/slack.rpt

# Changed registers
set endpoints {}
foreach name $::env(ECO_TIMING_REGISTERS) {
  lappend endpoints {*}[get_pins -quiet "$name*/D"]
}
if {![llength $endpoints]} {
  error "no D pin of the changed registers was found"
}
foreach timing_corner [sta::corners] {
  set name [$timing_corner name]
  report_checks -to $endpoints -path_delay max -corner $name -group_path_count 5 -digits 1 > $out/changed_setup_$name.rpt
  report_checks -to $endpoints -path_delay min -corner $name -group_path_count 5 -digits 1 > $out/changed_hold_$name.rpt
  set table [open $out/changed_endpoints_$name.tsv w]
  puts $table "endpoint\tsetup_ps\thold_ps"
  foreach pin $endpoints {
    puts $table "[get_full_name $pin]\t[format %.1f [get_property $pin slack_max]]\t[format %.1f [get_property $pin slack_min]]"
  }
  close $table
}

# Port registers and their clock arrivals
# A port register meets its port through buffers and delay cells alone.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc register_clock_pins {net direction depth} {
  set found {}
  if {$net eq "NULL" || $depth > 6} {
    return $found
  }
  if {$direction eq "forward"} {
    set iterms [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  } else {
    set iterms [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  }
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      lappend found "[$inst getName]/CLK"
    } elseif {[is_repeater $inst]} {
      foreach other [$inst getITerms] {
        if {($direction eq "forward" && [$other isOutputSignal]) || ($direction ne "forward" && [$other isInputSignal])} {
          lappend found {*}[register_clock_pins [$other getNet] $direction [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set clock_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq $clock_port} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  lappend clock_pins {*}[register_clock_pins [$bterm getNet] $direction 0]
}
set clock_pins [lsort -unique $clock_pins]
if {![llength $clock_pins]} {
  error "no port register was found"
}

set table [open $out/port_register_arrivals.tsv w]
puts $table "corner\tpin\tarrival_ps"
foreach timing_corner [sta::corners] {
  set name [$timing_corner name]
  foreach pin_name $clock_pins {
    set pin [get_pins $pin_name]
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    if {$path eq "NULL"} {
      error "no clock arrival at $pin_name"
    }
    puts $table "$name\t$pin_name\t[format %.2f [expr {[$path arrival] * 1e12}]]"
  }
}
close $table
puts "port registers: [llength $clock_pins]"
