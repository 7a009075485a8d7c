# Banned-cell swap and cell checks of the top ECO, on banned and SLVT cells planted in the frozen layout

source $::env(TOP_FLOW)/common.tcl
source [file dirname [info script]]/banned.tcl
set stage_corners {SS}
read_libraries
read_db $::env(TOP_ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set banned [read_banned_cells $::env(TOP_ECO_BANNED)]
set failed 0

proc expect {what condition} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "swap test: pass: $what"
  } else {
    puts "swap test: FAIL: $what"
    set ::failed 1
  }
}

proc failure_count {check pattern} {
  return [llength [lsearch -all [dict get $check failures] $pattern]]
}

# Frozen layout
set check [check_cells $banned 35]
expect "the frozen layout holds no banned cell and at most 35% SLVT" {![llength [dict get $check failures]]}

# Planted banned cells
# Up to ten instances of each banned kind take a banned SLVT cell: flops, clock gates
# and latches take their own SLVT twin, and simple gates the SLVT xp33 cell of the
# same function, whose pins have the same names.
set planted {}
set kinds {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_(R|L)$} $name -> function drive]} {
    continue
  }
  foreach slvt_name [list ${function}${drive}_ASAP7_75t_SL ${function}xp33_ASAP7_75t_SL] {
    set kind [expr {[string match *xp33* $slvt_name] ? "xp33" : "sequential"}]
    set slvt [$db findMaster $slvt_name]
    if {![is_banned $slvt_name $banned] || $slvt eq "NULL"
        || ([dict exists $kinds $kind] && [dict get $kinds $kind] >= 10)} {
      continue
    }
    if {![$inst swapMaster $slvt]} {
      error "could not plant $slvt_name on [$inst getName]"
    }
    dict incr kinds $kind
    dict set planted [$inst getName] [regsub {_SL$} $slvt_name _L]
    break
  }
}
puts "swap test: planted $kinds"
expect "both kinds of banned cell were planted" {[dict size $kinds] == 2}

set check [check_cells $banned 35]
expect "the check fails on [dict size $planted] planted banned cells" \
  {[dict get $check banned] == [dict size $planted] && [failure_count $check "* banned instances *"] == 1}

set swapped [swap_banned_cells $banned]
expect "the swap changes exactly the planted cells ($swapped)" {$swapped == [dict size $planted]}
set twins 1
dict for {inst_name twin_name} $planted {
  if {[[[$block findInst $inst_name] getMaster] getName] ne $twin_name} {
    set twins 0
  }
}
expect "each planted cell now has its LVT twin" {$twins}
set check [check_cells $banned 35]
expect "the check passes after the swap" {![llength [dict get $check failures]]}

# SLVT share
# RVT and LVT cells take SLVT twins that are not banned until over 35% of the cells
# are SLVT, which the check must fail.
set total [dict get $check total]
set slvt [dict get $check slvt]
foreach inst [$block getInsts] {
  if {100.0 * $slvt / $total > 36.0} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![is_logic_cell $inst] || ![regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL slvt_name]
      || [is_banned $slvt_name $banned]} {
    continue
  }
  set slvt_master [$db findMaster $slvt_name]
  if {$slvt_master ne "NULL" && [$inst swapMaster $slvt_master]} {
    incr slvt
  }
}
set check [check_cells $banned 35]
expect "the check fails on [dict get $check slvt_pct]% SLVT" \
  {[failure_count $check "SLVT share *"] == 1 && ![dict get $check banned]}

# A banned cell whose twin is banned too must stop the swap.
set inst [lindex [dict keys $planted] 0]
set slvt_name [regsub {_L$} [dict get $planted $inst] _SL]
[$block findInst $inst] swapMaster [$db findMaster $slvt_name]
expect "the swap stops on a banned twin" \
  {[catch {swap_banned_cells [concat $banned [dict get $planted $inst]]} message] && [string match *banned* $message]}

# Change budget of 8%
expect "the budget takes 3,793 changes of 47,413 cells" {[change_budget_failure 3793 47413] eq ""}
expect "the budget fails 3,794 changes of 47,413 cells" {[change_budget_failure 3794 47413] ne ""}

if {$failed} {
  error "swap test failed"
}
puts "swap test: all checks behaved"
