# Slack and failing endpoints of one level and mode at SS and FF, with the facts that
# classify each path: its start and end pins, their cells and their blocks

set failures {}
set out $::env(K1_OUT)
file mkdir $out
set summary [open $out/summary.txt w]

proc note {text} {
  puts $::summary $text
  puts $text
}

proc finish {} {
  foreach reason $::failures {
    note "FAIL: $reason"
  }
  note [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  close $::summary
  exit [expr {[llength $::failures] ? 1 : 0}]
}

proc require_file {path} {
  if {$path eq "" || ![file readable $path]} {
    lappend ::failures "missing file [expr {$path eq "" ? {(none named)} : $path}]"
    finish
  }
  return $path
}

if {[catch {
  set design $::env(K1_DESIGN)
  set mode $::env(K1_MODE)
  set platform $::env(K1_PLATFORM)
  set partition $::env(K1_PARTITION)
  set_thread_count $::env(K1_THREADS)
  set corners {ss SS ff FF}
  note "$design, mode $mode, partitions $partition, kit $platform"

  # Views
  read_lef [require_file $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavor {R L SL} {
    read_lef [require_file $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  }
  set macros {fakeram7_64x256}
  if {$design eq "shs_top"} {
    lappend macros fakeram7_64x28
  }
  foreach macro $macros {
    read_lef [require_file $platform/lef/$macro.lef]
  }
  if {$partition eq "views"} {
    read_lef [require_file $::env(K1_VIEWS)/shs_part.lef]
  }

  # Liberty at SS and FF
  define_corners {*}[dict keys $corners]
  dict for {corner tag} $corners {
    foreach vt {RVT LVT SLVT} {
      foreach {group release} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty -corner $corner [require_file [lindex [glob -nocomplain \
          $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*] 0]]
      }
    }
    foreach macro $macros {
      read_liberty -corner $corner [require_file $platform/lib/NLDM/$macro.lib]
    }
    if {$partition eq "views"} {
      read_liberty -corner $corner [require_file $::env(K1_VIEWS)/shs_part_$corner.lib]
    }
  }

  # Netlists and parasitics
  # Each corner reads the SPEF for itself, since one read serves the first corner only.
  if {$design eq "shs_top"} {
    read_verilog [require_file $::env(K1_TOP_NETLIST)]
  }
  if {$partition ne "views"} {
    read_verilog [require_file $::env(K1_PART_NETLIST)]
  }
  # The partitions stay modules, so that each copy can read the partition's SPEF by its path.
  link_design {*}[expr {$partition eq "flat" ? "-hier" : ""}] $design
  set partitions {}
  if {$design eq "shs_top"} {
    set partitions {u_part0 u_part1 u_part2 u_part3}
    foreach corner [dict keys $corners] {
      read_spef -corner $corner [require_file $::env(K1_TOP_SPEF)]
      if {$partition eq "flat"} {
        foreach instance $partitions {
          read_spef -corner $corner -path $instance [require_file $::env(K1_PART_SPEF)]
        }
      }
    }
  } else {
    foreach corner [dict keys $corners] {
      read_spef -corner $corner [require_file $::env(K1_PART_SPEF)]
    }
  }

  # Annotation
  # A SPEF read for the wrong level leaves thousands of drivers bare; a few dozen
  # undriven or tied nets are normal.
  sta::with_output_to_variable text {report_parasitic_annotation}
  set unannotated -1
  regexp {Found (\d+) unannotated drivers} $text -> unannotated
  set nets [llength [get_nets -hierarchical *]]
  note "unannotated drivers: $unannotated of $nets nets"
  if {$unannotated < 0 || $unannotated > 0.01 * $nets} {
    lappend failures "annotation report unread or over 1% of nets bare: $unannotated"
  }

  # Constraints
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  read_sdc [require_file $::env(K1_SDC)]
  set_propagated_clock [all_clocks]

  # Scan enable in shift
  # The kit's clock gate passes no rising edge once its SE pin is held at 1, which
  # leaves every gated flop unclocked. The constant goes to the scan flops' SE pins.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables {}
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"] {
      lappend scan_enables [get_pins [get_full_name $cell]/SE]
    }
    set_case_analysis 1 $scan_enables
    note "scan_en held at [llength $scan_enables] scan flop SE pins"
  }

  # Slack, and every failing endpoint with the worst ten of each check
  proc pin_facts {pin} {
    if {[get_property $pin is_port]} {
      return [list [get_full_name $pin] port top]
    }
    set name [get_full_name $pin]
    set block top
    regexp {^(u_part[0-3])/} $name -> block
    return [list $name [get_property [get_cells -of_objects $pin] ref_name] $block]
  }

  set table [open $out/paths.tsv w]
  puts $table [join {check corner rank slack start start_cell start_block end end_cell end_block} \t]
  note [format "%-6s %-6s %10s %10s %9s %10s %10s %9s" mode corner setup_wns setup_tns setup_n hold_wns hold_tns hold_n]
  dict for {corner tag} $corners {
    set row [list $mode $corner]
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack -slack_max 0]
      set worst [find_timing_paths -path_delay $delay -corner $corner -group_path_count 10 \
        -endpoint_path_count 1 -sort_by_slack]
      set failing {}
      foreach path $paths {
        if {[get_property $path slack] < 0} {
          dict set failing [get_full_name [get_property $path endpoint]] $path
        }
      }
      set rank 0
      foreach path [concat [lrange $worst 0 9] [dict values $failing]] {
        incr rank
        set facts [concat [pin_facts [get_property $path startpoint]] [pin_facts [get_property $path endpoint]]]
        puts $table [join [concat $check $corner [expr {$rank <= 10 ? $rank : 0}] \
          [format %.1f [get_property $path slack]] $facts] \t]
      }
      lappend row [format %.1f [worst_slack -$delay -corner $corner]] \
        [format %.1f [total_negative_slack -$delay -corner $corner]] [dict size $failing]
    }
    note [format "%-6s %-6s %10s %10s %9s %10s %10s %9s" {*}$row]
  }
  close $table

  # Worst slack of each class that a query can name: port paths, SRAM paths and, at
  # the top, paths across a partition pin
  set sram_cells [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram7_*" *]
  set class_queries [list port [list -from [all_inputs]] port [list -to [all_outputs]] \
    sram [list -from $sram_cells] sram [list -to $sram_cells]]
  if {$partition eq "flat"} {
    lappend class_queries band [list -through [get_pins -of_objects [get_cells $partitions]]]
  } elseif {$partition eq "views"} {
    lappend class_queries band [list -from [get_cells $partitions]] band [list -to [get_cells $partitions]]
  }
  note [format "%-6s %-6s %10s %10s %10s" mode class setup_ss hold_ss hold_ff]
  foreach class [lsort -unique [dict keys $class_queries]] {
    set row [list $mode $class]
    foreach {delay corner} {max ss min ss min ff} {
      set worst INF
      foreach {name query} $class_queries {
        if {$name ne $class} continue
        set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack {*}$query]
        foreach path $paths {
          set slack [get_property $path slack]
          if {$worst eq "INF" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      lappend row [expr {$worst eq "INF" ? "none" : [format %.1f $worst]}]
    }
    note [format "%-6s %-6s %10s %10s %10s" {*}$row]
  }

  # Slew, capacitance and fanout limits
  dict for {corner tag} $corners {
    sta::with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner}
    set handle [open $out/limits_$corner.rpt w]
    puts $handle $text
    close $handle
    note "pins over a slew, capacitance or fanout limit at $corner: [regexp -all -line {\(VIOLATED\)$} $text]"
  }
} message]} {
  lappend failures "script error: $message"
}

finish
