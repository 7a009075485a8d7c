# Swap of banned cells on a copy of the frozen partition with banned cells planted in it

source $::env(PART_SETTINGS)
source $::env(PART_FLOW)/setup.tcl
source [file dirname [info script]]/swap.tcl
read_db $::env(ECO_START)
set banned [read_banned_cells $::env(KIT_BANNED)]

# Plant
# Flops and xp33 gates of the layout take their SLVT twin, where the kit bans it and
# the footprint matches, as a layout closed before the update could have them.
set db [ord::get_db]
set planted {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^((SDF|DFF|DHL|DLL|ICG)\S*|\S*xp33)_ASAP7_75t_[RL]$} $name -> base]} {
    continue
  }
  set slvt ${base}_ASAP7_75t_SL
  set master [$db findMaster $slvt]
  if {$master eq "NULL" || ![dict exists $banned $slvt] || [footprint $master] ne [footprint [$inst getMaster]]} {
    continue
  }
  $inst swapMaster $master
  lappend planted [$inst getName]
  if {[llength $planted] == $::env(SWAP_PLANTED)} {
    break
  }
}
if {[llength $planted] != $::env(SWAP_PLANTED)} {
  error "only [llength $planted] of $::env(SWAP_PLANTED) banned cells could be planted"
}

# The planted layout is kept for a whole ECO run on it.
write_db $::env(SWAP_PLANTED_DB)

# The check must fail before the swap
if {![catch {check_no_banned $banned} message]} {
  error "the check of banned cells passed on a layout with [llength $planted] of them"
}
puts "before the swap: $message"

# Swap and check again
set swapped [swap_banned_cells $banned $::env(SWAP_REPORT)]
if {$swapped != [llength $planted]} {
  error "$swapped swapped of [llength $planted] planted"
}
check_no_banned $banned
set block [ord::get_db_block]
foreach name $planted {
  set master [[[$block findInst $name] getMaster] getName]
  if {![string match *_ASAP7_75t_L $master]} {
    error "$name became $master, not an LVT cell"
  }
}
puts "swap check: [llength $planted] planted, $swapped swapped for LVT twins, none left"
