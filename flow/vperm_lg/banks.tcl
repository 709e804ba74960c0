source $::env(FLOW_COMMON)/query.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# BANK ORDER
# Banks are numbered by the indices in their instance names, so bank k holds granules 2k and 2k+1.
set banks {}
foreach inst [insts_of_master fakeregfile_128x64] {
  lappend banks [list [regexp -all -inline {\d+} [$inst getName]] $inst]
}
if {[llength $banks] != 4} {
  error "banks: expected 4 fakeregfile_128x64 instances, found [llength $banks]"
}
set ordered {}
foreach entry [lsort -dictionary -index 0 $banks] {
  lappend ordered [lindex $entry 1]
}

# PAIRS
# Each pair faces its own pin channel: the western bank is mirrored (MY) so that its pins face
# east, the eastern one stays R0 with pins west. Pair p stands above granule columns 4p to 4p+3,
# as the pins were placed, flush with the north (outer) edge of the core.
set channel $::env(LG_BANK_CHANNEL)
set granules $::env(LG_GRANULES)
set spans {}
foreach pair {0 1} {
  set xs {}
  for {set k [expr {4 * $pair}]} {$k < 4 * $pair + 4} {incr k} {
    foreach name [granule_bits {xo_ xi_} $k $granules] {
      set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
      lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

foreach pair {0 1} {
  lassign [lindex $spans $pair] low high
  set west [lindex $ordered [expr {2 * $pair}]]
  set east [lindex $ordered [expr {2 * $pair + 1}]]
  set bank_width [[$west getMaster] getWidth]
  set bank_height [[$west getMaster] getHeight]
  set channel_width [expr {round([dbu $channel] / double($site_width)) * $site_width}]
  set pair_width [expr {2 * $bank_width + $channel_width}]
  set center [dbu [expr {($low + $high) / 2.0}]]
  set x_west [expr {($center - $pair_width / 2) / $site_width * $site_width}]
  set x_east [expr {$x_west + $bank_width + $channel_width}]
  set y [expr {[$core yMax] - $bank_height}]

  $west setOrient MY
  $west setLocation $x_west $y
  $west setPlacementStatus FIRM
  $east setOrient R0
  $east setLocation $x_east $y
  $east setPlacementStatus FIRM

  # Cells may use part of the channel, but its pin faces stay open for escape routing. The
  # blockage stops short of the row ends, because the detailed placer counts the end caps that
  # tapcell puts there as outside any row when a blockage covers them.
  set inset [dbu [expr {$::env(MACRO_ROWS_HALO_X) + 0.5}]]
  set blockage [odb::dbBlockage_create $block \
    [expr {$x_west + $bank_width + $inset}] $y [expr {$x_east - $inset}] [$core yMax]]
  $blockage setMaxDensity $::env(LG_CHANNEL_DENSITY)
}

foreach inst $ordered {
  puts "banks: [$inst getName] at ([microns [lindex [$inst getLocation] 0]], [microns [lindex [$inst getLocation] 1]]) [$inst getOrient]"
}
