# Scan chains stitched in placement order, sourced by the placement stage after a first global placement
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count $env(SCAN_CHAINS)
set lockup_master [$db findMaster $env(SCAN_LOCKUP_CELL)]
set band [expr {round($env(SCAN_BAND) * $dbu)}]

# clock port at the root of a clock net, through buffers and clock gates
set clock_roots [dict create]
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[dict exists $clock_roots $name]} {
    return [dict get $clock_roots $name]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach pin {CLK A} {
      set input [[$iterm getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
        break
      }
    }
  }
  dict set clock_roots $name $root
  return $root
}

# scan flops with their clock domain and place
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk pclk}} {
    error "scan stitch: [$inst getName] is clocked from '$clock', not from clk or pclk"
  }
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst $clock]
}
set flop_count [llength $flops]
puts "scan stitch: $flop_count scan flops, [llength [lsearch -all -index 3 $flops pclk]] of them on pclk"

# Rows of one band height, walked up or down and in alternate directions, so that each step is short.
proc snake {flops upward band} {
  set keyed {}
  foreach flop $flops {
    set row [expr {[lindex $flop 1] / $band}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -[lindex $flop 0] : [lindex $flop 0]}]
    lappend keyed [list $row $along $flop]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $keyed {lindex $item 2}]
}

# Each chain takes a strip of the core, west to east, with an equal share of the flops. It runs up
# the strip's west half and down its east half, so that both of its ends lie near the scan ports
# on the south edge.
set by_x [lsort -integer -index 0 $flops]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set first 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set strip [lrange $by_x $first [expr {$first + $length - 1}]]
  incr first $length
  set half [expr {$length / 2}]
  set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] 1 $band] [snake [lrange $strip $half end] 0 $band]]

  # The pclk flops of a strip go together where the first of them falls, so that the chain changes
  # domain at most twice.
  set first_pclk [lsearch -index 3 $order pclk]
  if {$first_pclk >= 0} {
    set pclk_flops [lsearch -all -inline -index 3 $order pclk]
    set clk_flops [lsearch -all -inline -index 3 $order clk]
    set order [concat [lrange $clk_flops 0 [expr {$first_pclk - 1}]] $pclk_flops [lrange $clk_flops $first_pclk end]]
  }
  lappend chains $order
}

# ties left without loads once the scan outputs are taken off them
proc remove_if_unloaded {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  odb::dbNet_destroy $net
  if {$driver ne ""} {
    odb::dbInst_destroy $driver
  }
}

# Connections. A step from one clock domain to the other passes a latch that is open while its
# launching clock is low: the receiving flop then keeps half a tester period of hold margin
# against any skew between the two trees, and the data still has half a period for setup.
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set previous_flop ""
  foreach flop [lindex $chains $chain] {
    lassign $flop x y inst clock
    if {$previous_flop ne "" && [lindex $previous_flop 3] ne $clock} {
      set launch_clock [[[lindex $previous_flop 2] findITerm CLK] getNet]
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $launch_clock
      set previous [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_qn"]
      $output connect $previous
    }
    set previous_flop $flop
  }

  # The synthesized netlist ties each scan output low behind a port buffer; that buffer now takes
  # the chain's last flop and moves beside it, so that the port is placed near the chain's end.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set buffer_input [$driver findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    $driver setLocation {*}[lrange $previous_flop 0 1]
    remove_if_unloaded $tie_net
  } else {
    $scan_out disconnect
    $scan_out connect $previous
    remove_if_unloaded $port_net
  }
}
global_connect

set lengths [lmap order $chains {llength $order}]
puts "scan stitch: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"
