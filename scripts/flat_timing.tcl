# Flat timing of one mode at SS and FF, the top with its partitions as real netlists

set failures {}
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set summary [open $reports/summary.txt w]

proc note {text} {
  puts $::summary $text
  puts $text
}

proc finish {} {
  foreach reason $::failures {
    note "FAIL: $reason"
  }
  if {[llength $::failures]} {
    note FAIL
    close $::summary
    exit 1
  }
  note PASS
  close $::summary
  exit 0
}

proc stop {reason} {
  lappend ::failures $reason
  finish
}

proc require_file {path} {
  if {$path eq "" || ![file readable $path]} {
    stop "missing file [expr {$path eq "" ? {(none named)} : $path}]"
  }
  return $path
}

# Any Tcl error, in the tools' commands or in the constraints, ends as a failure.
if {[catch {
  # Inputs
  set design $::env(FLAT_DESIGN)
  set mode $::env(FLAT_MODE)
  set platform $::env(PLATFORM_DIR)
  set sdc_file [require_file $::env(FLAT_SDC)]
  set part_netlist [require_file $::env(FLAT_PART_NETLIST)]
  set part_spef [require_file $::env(FLAT_PART_SPEF)]
  if {$design eq "shs_top"} {
    set top_netlist [require_file $::env(FLAT_TOP_NETLIST)]
    set top_spef [require_file $::env(FLAT_TOP_SPEF)]
  } elseif {$design ne "shs_part"} {
    stop "unknown design $design"
  }
  note "flat timing of $design, mode $mode"

  # Liberty at SS and FF
  # Every threshold voltage is read, since repair in the layout may place any of them.
  # The SRAMs have a typical view only, which both corners share and the constraints derate.
  define_corners ss ff
  foreach {corner tag} {ss SS ff FF} {
    foreach vt {RVT LVT SLVT} {
      foreach {group release} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty -corner $corner [require_file [lindex [glob -nocomplain \
          $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*] 0]]
      }
    }
    foreach macro {fakeram7_64x256 fakeram7_64x28} {
      read_liberty -corner $corner [require_file $platform/lib/NLDM/$macro.lib]
    }
  }

  # Netlists
  if {$design eq "shs_top"} {
    read_verilog $top_netlist
  }
  read_verilog $part_netlist
  if {[catch {link_design -no_black_boxes $design; get_cells *} message]} {
    stop "link of $design failed, see the timer's log: $message"
  }

  # Parasitics
  # The partition's SPEF is read once for each placed instance, under its path.
  set blocks {}
  if {$design eq "shs_top"} {
    set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == shs_part" *] {get_full_name $cell}]]
    if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} {
      stop "expected partitions u_part0 to u_part3, found: $partitions"
    }
    read_spef $top_spef
    foreach instance $partitions {
      read_spef -path $instance $part_spef
    }
    set blocks [concat top $partitions]
  } else {
    read_spef $part_spef
    set blocks top
  }

  # Annotation by block
  # Each block must have at least FLAT_MIN_ANNOTATED_PCT of its drivers annotated, so that
  # a SPEF read for the wrong block or left out shows as that block's own shortfall.
  set min_annotated $::env(FLAT_MIN_ANNOTATED_PCT)
  set loadless_pins [dict create]
  sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set fh [open $reports/annotation.txt w]
  puts $fh $text
  close $fh
  proc block_of {name} {
    if {[regexp {^(u_part[0-3])/} $name -> instance]} {
      return $instance
    }
    return top
  }
  foreach block $blocks {
    dict set drivers $block 0
    dict set missing $block 0
  }
  # An output that drives no load, such as a spare cell's, has no wire to annotate.
  proc drives_load {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      return 0
    }
    return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}]
  }
  set loadless 0
  foreach pin [get_pins -hierarchical -quiet -filter "direction == output"] {
    if {[get_property $pin is_hierarchical]} continue
    if {![drives_load $pin]} {
      incr loadless
      dict set loadless_pins [get_full_name $pin] 1
      continue
    }
    dict incr drivers [block_of [get_full_name $pin]]
  }
  foreach port [get_ports -filter "direction == input"] {
    dict incr drivers top
  }
  set counted 0
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count]} {
      incr counted $count
    } elseif {[regexp {^ (\S+)$} $line -> pin]} {
      if {[dict exists $loadless_pins $pin]} {
        incr counted -1
        continue
      }
      dict incr missing [block_of $pin]
    } elseif {[regexp {^  \S+$} $line]} {
      continue
    } elseif {[string trim $line] ne ""} {
      stop "unparsed line in the annotation report: $line"
    }
  }
  if {$counted != [tcl::mathop::+ {*}[dict values $missing]]} {
    stop "annotation report counts $counted unannotated drivers but lists [tcl::mathop::+ {*}[dict values $missing]]"
  }
  note "outputs that drive no load, not counted: $loadless"
  note [format "%-8s %9s %12s %10s" block drivers unannotated annotated]
  foreach block $blocks {
    set total [dict get $drivers $block]
    set pct [expr {$total ? 100.0 * ($total - [dict get $missing $block]) / $total : 0.0}]
    note [format "%-8s %9d %12d %9.2f%%" $block $total [dict get $missing $block] $pct]
    if {$pct < $min_annotated} {
      lappend failures [format "%s has %.2f%% of its drivers annotated, under %s%%" $block $pct $min_annotated]
    }
  }

  # Constraints
  # The budget helper propagates the clocks and takes the mean arrival at the port
  # registers only once it sees that the tree is built.
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  if {[catch {read_sdc $sdc_file} message]} {
    stop "constraints failed to read: $message"
  }
  set_propagated_clock [all_clocks]

  # Scan enable in shift
  # The kit's ICG has a falling-only CLK to GCLK arc whose condition holds once SE is 1,
  # and the timer then disables the unconditioned arc that carries the rising edge, so
  # every gated flop goes unclocked in shift. The constant is moved from the scan_en port
  # to the SE pins of the scan flops, which leaves the gates' SE pins free.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables {}
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"] {
      lappend scan_enables [get_pins [get_full_name $cell]/SE]
    }
    set_case_analysis 1 $scan_enables
    note "scan_en held at [llength $scan_enables] scan flop SE pins, not at the clock gates"
  }

  # Tightened clock
  # FLAT_SCLK_PERIOD redefines sclk with a shorter period, keeping its uncertainty and
  # budgets, and serves only as a bad input that the check must fail on.
  if {[info exists ::env(FLAT_SCLK_PERIOD)] && $::env(FLAT_SCLK_PERIOD) ne ""} {
    create_clock -name sclk -period $::env(FLAT_SCLK_PERIOD) [get_ports sclk]
    set_propagated_clock [get_clocks sclk]
    note "sclk tightened to $::env(FLAT_SCLK_PERIOD) ps"
  }

  # Unconstrained endpoints
  sta::with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
  set fh [open $reports/unconstrained.txt w]
  puts $fh $text
  close $fh
  set unconstrained 0
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
      set unconstrained $count
    } elseif {[regexp {^  \S+$} $line] || [string trim $line] eq ""} {
      continue
    } else {
      stop "unparsed line in the endpoint check: $line"
    }
  }
  note "unconstrained endpoints: $unconstrained"
  if {$unconstrained} {
    lappend failures "$unconstrained unconstrained endpoints, listed in $reports/unconstrained.txt"
  }

  # Slack by corner
  note [format "%-6s %-6s %10s %10s %10s %10s" mode corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner {ss ff} {
    set setup_wns [worst_slack -max -scene $corner]
    set setup_tns [total_negative_slack -max -scene $corner]
    set hold_wns [worst_slack -min -scene $corner]
    set hold_tns [total_negative_slack -min -scene $corner]
    note [format "%-6s %-6s %10.1f %10.1f %10.1f %10.1f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    if {$setup_wns < 0} {
      lappend failures [format "setup WNS %.1f ps at %s" $setup_wns $corner]
    }
    if {$hold_wns < 0} {
      lappend failures [format "hold WNS %.1f ps at %s" $hold_wns $corner]
    }
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $reports/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $reports/hold_$corner.rpt
  }

  # Paths across a partition edge
  # At the top these pass a pin of a partition instance; a partition alone has only its ports.
  if {$design eq "shs_top"} {
    set edge_pins [get_pins -of_objects [get_cells $partitions] -filter "direction != inout"]
  } else {
    set edge_pins [get_ports -filter "direction != inout && name != sclk"]
  }
  note [format "%-6s %-6s %-5s %10s  %s" mode corner check slack path]
  foreach corner {ss ff} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -through $edge_pins -path_delay $delay -scenes $corner -group_path_count 5]
      if {![llength $paths]} {
        stop "no $check path across a partition edge at $corner"
      }
      set worst [lindex $paths 0]
      note [format "%-6s %-6s %-5s %10.1f  %s -> %s" $mode $corner $check [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
      report_checks -through $edge_pins -path_delay $delay -scenes $corner -group_path_count 5 -digits 1 \
        > $reports/edge_${check}_$corner.rpt
    }
  }
} message]} {
  stop "script error: $message"
}

finish
