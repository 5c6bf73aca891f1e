set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set ::tree_micron $micron

# SETTINGS
# Lengths in um, loads in fF. They stand here rather than in flow/config.mk, so that a change of the tree
# reruns the flow from the clock tree stage only (scripts/flow_stages.sh keys each stage on its own files).
set ::tree_leaf_size 24 ;# registers on one leaf driver
set ::tree_leaf_span [expr {round(30 * $micron)}] ;# half perimeter of a leaf
set ::tree_branch_load 80 ;# load one branch buffer drives
set ::tree_branch_span [expr {round(100 * $micron)}] ;# a branch wider than this splits four ways
set ::tree_branch_fanout 8 ;# inputs on one branch net
set ::tree_branch_net_span [expr {round(40 * $micron)}] ;# half perimeter of one branch net's inputs
set ::tree_arm_length [expr {round(120 * $micron)}] ;# a longer branch wire gets a repeater halfway
set ::tree_spine_step [expr {round(110 * $micron)}] ;# repeater spacing on the spine from the mux
set ::tree_spine_buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
set ::tree_wire_capacitance 0.17 ;# M5, the layer the flow estimates clock wires on
# The strongest clock gate drives a leaf in about the time a BUFx12f does (22 ps at SS on 12 fF, against 51 ps
# for ICGx2 in LVT), so gated and free leaves arrive together. Its input takes 5.9 fF.
set ::tree_gate [$db findMaster ICGx8DC_ASAP7_75t_SL]

# KEEP-OUTS
# Tree cells stay off the macros and their channels' first micron, and off the south-west keep-out.
set ::tree_blocked {}
set halo [expr {2 * $micron}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::tree_blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::tree_blocked [list [$box xMin] [$box yMin] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set core_box [$block getCoreArea]
set ::tree_core [list [expr {[$core_box xMin] + $halo}] [expr {[$core_box yMin] + $halo}] \
  [expr {[$core_box xMax] - $halo}] [expr {[$core_box yMax] - $halo}]]

# A point moved out of any keep-out, to the edge that keeps the longest wire to the items it drives short, and
# into the core
proc free_point {x y {items {}}} {
  foreach box $::tree_blocked {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves {}
      foreach {edge_x edge_y} [list $left $y $right $y $x $bottom $x $top] {
        set cost [expr {abs($edge_x - $x) + abs($edge_y - $y)}]
        if {[llength $items]} {
          set cost 0
          foreach item $items {
            set cost [expr {max($cost, abs($edge_x - [lindex $item 0]) + abs($edge_y - [lindex $item 1]))}]
          }
        }
        lappend moves [list $cost $edge_x $edge_y]
      }
      lassign [lindex [lsort -real -index 0 $moves] 0] cost x y
    }
  }
  lassign $::tree_core left bottom right top
  set x [expr {min(max($x, $left), $right)}]
  set y [expr {min(max($y, $bottom), $top)}]
  return [list $x $y]
}

# Items are lists that start with x and y. Groups of at most size items and at most span across (half
# perimeter, database units), split at the median of the longer side, with the cut placed so that every group
# ends up about equally full.
proc split_groups {items size {span 0}} {
  set done {}
  set todo [list $items]
  while {[llength $todo]} {
    set group [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    set count [llength $group]
    set xs {}
    set ys {}
    foreach item $group {
      lappend xs [lindex $item 0]
      lappend ys [lindex $item 1]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set wide [expr {$span > 0 && $width + $height > $span && $count > 1}]
    if {$count <= $size && !$wide} {
      lappend done $group
      continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $group]
    set parts [expr {max(2, ($count + $size - 1) / $size)}]
    set cut [expr {round(double($count) * ($parts / 2) / $parts)}]

    # A group around a keep-out is cut along it, so that no group has items on both sides of a macro.
    set middle_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set middle_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    foreach box $::tree_blocked {
      lassign $box left bottom right top
      if {$middle_x <= $left || $middle_x >= $right || $middle_y <= $bottom || $middle_y >= $top} {
        continue
      }
      if {[lindex $xs 0] < $left && [lindex $xs end] > $right} {
        set axis 0
        set line [expr {($left + $right) / 2}]
      } elseif {[lindex $ys 0] < $bottom && [lindex $ys end] > $top} {
        set axis 1
        set line [expr {($bottom + $top) / 2}]
      } else {
        continue
      }
      set sorted [lsort -integer -index $axis $group]
      set cut 0
      foreach item $sorted {
        if {[lindex $item $axis] >= $line} {
          break
        }
        incr cut
      }
      break
    }
    lappend todo [lrange $sorted 0 $cut-1] [lrange $sorted $cut end]
  }
  return $done
}

proc centre {group} {
  set x 0
  set y 0
  foreach item $group {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  return [free_point [expr {$x / [llength $group]}] [expr {$y / [llength $group]}] $group]
}

proc pin_point {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    lassign [[$term getInst] getLocation] x y
  }
  return [list $x $y]
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A net takes its driver's name with _net, because Verilog keeps instances and nets in one name space.
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
  $net setSigType CLOCK
  return $net
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  error "[$inst getName] has no output"
}

# A buffer for each group of items (x y term), sized for its load and named prefix_index, its output on a new
# net to the group's terms. Returns the buffers' inputs as items.
proc drive_groups {groups prefix} {
  set inputs {}
  set index 0
  foreach group $groups {
    lassign [centre $group] x y
    set name "${prefix}_$index"
    set load [load_of $x $y $group]
    set inst [new_cell [buffer_for $load] $name $x $y]
    set net [new_net $name]
    [output_term $inst] connect $net
    foreach item $group {
      set term [lindex $item 2]
      $term disconnect
      $term connect $net
    }
    lappend inputs [list $x $y [$inst findITerm A]]
    incr index
  }
  return $inputs
}

# Buffer for an estimated load (fF): the three clock buffers have the same input pin, and each is the fastest
# in its own range at the slow corner.
proc buffer_for {load} {
  set name [expr {$load < 35 ? "BUFx12f" : ($load < 62 ? "BUFx16f" : "BUFx24")}]
  return [[ord::get_db] findMaster ${name}_ASAP7_75t_SL]
}

# Wire and pin load of a driver at x y on the given items (x y term). The wire is taken as the half perimeter
# of their box, stretched for many items as a Steiner tree would be.
proc load_of {x y items} {
  set xs [list $x]
  set ys [list $y]
  set pins 0.0
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
    set pins [expr {$pins + [pin_capacitance [lindex $item 2]]}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set length [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::tree_micron}]
  return [expr {$pins + $::tree_wire_capacitance * $length * max(1.5, 0.35 * sqrt([llength $items]))}]
}

proc pin_capacitance {term} {
  set master [[$term getInst] getMaster]
  if {[$master isBlock]} {
    return 25.0
  }
  set name [$master getName]
  if {[string match ICGx8DC* $name]} {
    return 5.9
  }
  if {[string match BUF* $name] || [string match ICG* $name]} {
    return 2.3
  }
  return 0.5
}

# Branch groups over the given inputs. A group that one buffer can drive, with at most the branch fan-out and
# within the branch net span, is one node. A wide group is split in four, and any other in as many parts as its
# load or fan-out needs, at most the fan-out. A part with a single input hangs that input on the node itself. A
# node is {x y below node}, in the middle of the box around the inputs or nodes below it, and an input is
# {x y term}. Trial_16's longest branch net, 17 loads over 56 um, took 47.7 ps once routed against 15.3 ps
# estimated, so the bound keeps every branch net small enough for its estimate to hold.
proc branch_nodes {items} {
  lassign [middle $items] x y
  set load [load_of $x $y $items]
  set count [llength $items]
  set span [span_of $items]
  if {$count == 1 || ($load <= $::tree_branch_load && $count <= $::tree_branch_fanout \
      && $span <= $::tree_branch_net_span)} {
    return [list $x $y $items node]
  }
  if {$span > $::tree_branch_span} {
    set parts 4
  } else {
    set parts [expr {min($::tree_branch_fanout, max(2, int(ceil(1.3 * $load / $::tree_branch_load)), \
      int(ceil(double($count) / $::tree_branch_fanout))))}]
  }
  set below {}
  foreach group [split_groups $items [expr {([llength $items] + $parts - 1) / $parts}]] {
    if {[llength $group] == 1} {
      lappend below [lindex $group 0]
    } else {
      lappend below [branch_nodes $group]
    }
  }
  lassign [middle $below] x y
  return [list $x $y $below node]
}

proc middle {items} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
}

# A point of a node out of any keep-out, on the side that keeps the longest wire to the nodes below it short
proc node_point {node} {
  lassign $node x y below
  return [free_point $x $y $below]
}

# The point of a node's box nearest its parent, out of any keep-out. Placed in the middle of its box, a node
# whose children lie back toward its parent sent the latest core sink out and back by about 70 um (trial_16).
proc facing_point {node parent} {
  lassign $parent parent_x parent_y
  set below [lindex $node 2]
  set xs {}
  set ys {}
  foreach item $below {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set x [expr {min(max($parent_x, [lindex $xs 0]), [lindex $xs end])}]
  set y [expr {min(max($parent_y, [lindex $ys 0]), [lindex $ys end])}]
  return [free_point $x $y $below]
}

# Buffers for a node and the nodes below it, placed from the top down. A node above the last level stands at
# the side of its box that faces its parent, and a last-level node in the middle of its leaves. Returns the
# node's buffer input.
proc branch_buffers {node prefix {parent {}}} {
  set last 1
  foreach child [lindex $node 2] {
    if {[llength $child] == 4} {
      set last 0
    }
  }
  if {[llength $parent] && !$last} {
    lassign [facing_point $node $parent] x y
  } else {
    lassign [node_point $node] x y
  }
  set below [lindex $node 2]
  set inputs {}
  set index 0
  foreach child $below {
    if {[llength $child] == 4} {
      set input [branch_buffers $child "${prefix}_$index" [list $x $y]]
      lassign $input child_x child_y
      if {abs($child_x - $x) + abs($child_y - $y) > $::tree_arm_length} {
        set input [arm_repeater $x $y $input "${prefix}_${index}_arm"]
      }
      lappend inputs $input
    } else {
      lappend inputs $child
    }
    incr index
  }
  set inst [new_cell [buffer_for [load_of $x $y $inputs]] $prefix $x $y]
  set net [new_net $prefix]
  [output_term $inst] connect $net
  foreach item $inputs {
    set term [lindex $item 2]
    $term disconnect
    $term connect $net
  }
  return [list $x $y [$inst findITerm A]]
}

# A repeater halfway along a long branch wire. Returns its input.
proc arm_repeater {x y input name} {
  lassign $input child_x child_y term
  lassign [free_point [expr {($x + $child_x) / 2}] [expr {($y + $child_y) / 2}] [list [list $x $y] $input]] arm_x arm_y
  set inst [new_cell $::tree_spine_buffer $name $arm_x $arm_y]
  set net [new_net $name]
  [output_term $inst] connect $net
  $term disconnect
  $term connect $net
  return [list $arm_x $arm_y [$inst findITerm A]]
}

# Half perimeter of the items' box, in database units
proc span_of {items} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Repeaters from a driver's output toward a point, south first, then across, one spine step apart. The first
# stands at the driver, and the last drives the given inputs at the point.
proc spine {driver_term x1 y1 items prefix} {
  lassign [pin_point $driver_term] x0 y0
  set vertical [expr {abs($y1 - $y0)}]
  set horizontal [expr {abs($x1 - $x0)}]
  set length [expr {$vertical + $horizontal}]
  set steps [expr {max(1, int(ceil(double($length) / $::tree_spine_step)))}]
  set net [$driver_term getNet]
  for {set step 0} {$step < $steps} {incr step} {
    set along [expr {double($length) * $step / $steps}]
    if {$along <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical)}]
      set y $y1
    }
    lassign [free_point [expr {round($x)}] [expr {round($y)}]] x y
    set inst [new_cell $::tree_spine_buffer "${prefix}_$step" $x $y]
    [$inst findITerm A] connect $net
    set net [new_net "${prefix}_$step"]
    [output_term $inst] connect $net
  }
  foreach item $items {
    set term [lindex $item 2]
    $term disconnect
    $term connect $net
  }
  return $steps
}

# The sinks of one root net: register and macro clock pins, and the clock pins of the gates on it
proc root_loads {net skip} {
  set registers {}
  set gates {}
  set macros {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[lsearch -exact $skip $inst] >= 0} {
      continue
    }
    set master [$inst getMaster]
    lassign [pin_point $term] x y
    if {[$master isBlock]} {
      lappend macros [list $x $y $term]
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $inst
    } else {
      lappend registers [list $x $y $term]
    }
  }
  return [list $registers $gates $macros]
}

# One tree from a root net, named after the domain
proc build_tree {root_net domain skip} {
  lassign [root_loads $root_net $skip] registers gates macros
  set driver_term ""
  foreach term [$root_net getITerms] {
    if {[$term isOutputSignal]} {
      set driver_term $term
    }
  }

  # LEAVES
  set leaves [drive_groups [split_groups $registers $::tree_leaf_size $::tree_leaf_span] "clock_leaf_${domain}"]
  set macro_index 0
  foreach macro $macros {
    lappend leaves {*}[drive_groups [list [list $macro]] "clock_macro_${domain}_$macro_index"]
    incr macro_index
  }
  set copies 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set flops {}
    foreach term [$gated_net getITerms] {
      if {[$term isInputSignal]} {
        lappend flops [list {*}[pin_point $term] $term]
      }
    }
    set groups [split_groups $flops $::tree_leaf_size $::tree_leaf_span]
    set enable [[$gate findITerm ENA] getNet]
    set test_enable [[$gate findITerm SE] getNet]
    set index 0
    foreach group $groups {
      lassign [centre $group] x y
      if {$index == 0} {
        set copy $gate
        $copy swapMaster $::tree_gate
        $copy setLocation $x $y
        set net $gated_net
      } else {
        set copy [new_cell $::tree_gate "[$gate getName]_copy_$index" $x $y]
        [$copy findITerm ENA] connect $enable
        [$copy findITerm SE] connect $test_enable
        set net [odb::dbNet_create [ord::get_db_block] "[$gated_net getName]_copy_$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach item $group {
          set term [lindex $item 2]
          $term disconnect
          $term connect $net
        }
        incr copies
      }
      set clock_term [$copy findITerm CLK]
      $clock_term disconnect
      lappend leaves [list $x $y $clock_term]
      incr index
    }
  }
  puts [format "clock tree %s: %d registers, %d macro pins, %d gates with %d copies, %d leaf drivers" $domain \
    [llength $registers] [llength $macros] [llength $gates] $copies [llength $leaves]]

  # BRANCHES AND SPINE
  # The top branch faces the root driver like every other node faces its parent. In the middle of the sink
  # box it sent the sinks on the root's side out to the middle and back (120 um for the chunk writer's gates
  # on trial_20), and those sinks set the insertion delay.
  set top [branch_buffers [branch_nodes $leaves] "clock_branch_${domain}" [pin_point $driver_term]]
  lassign $top x y
  set steps [spine $driver_term $x $y [list $top] "clock_spine_${domain}"]
  puts [format "clock tree %s: %d spine repeaters to the top branch at (%.1f, %.1f)" $domain $steps \
    [expr {double($x) / $::tree_micron}] [expr {double($y) / $::tree_micron}]]
}

# ROOTS
# The muxes pass a clock in every mode, so they take the fastest flavor of their cell.
set mux_master [$db findMaster AO22x2_ASAP7_75t_SL]
foreach name {core mem cfg} {
  set mux($name) [$block findInst u_clock_reset.u_${name}_mux.u_mux]
  if {$mux($name) eq "NULL"} {
    error "clock tree: no $name clock mux"
  }
  $mux($name) swapMaster $mux_master
  set root($name) [[$mux($name) findITerm Y] getNet]
}
set cfg_divider [$block findInst u_clock_reset.u_cfg_divide]
set cfg_buffer [$block findInst u_clock_reset.u_cfg_buf.u_buf]
if {$cfg_divider eq "NULL" || $cfg_buffer eq "NULL"} {
  error "clock tree: cfg divide register or cfg clock buffer not found"
}

# CFG DIVIDER
# The divide register is clocked from the core root, beside the core mux, so its clock to output and the cfg
# tree take about as long as the core tree. Hung on a core leaf, it put every cfg sink about 250 ps (FF) behind
# the core sinks (run trial_6). It is left out of the core tree as a scheduled offset.
set divider_clock [$cfg_divider findITerm CLK]
if {[$divider_clock getNet] ne $root(core)} {
  $divider_clock disconnect
  $divider_clock connect $root(core)
}
$cfg_buffer swapMaster [$db findMaster BUFx12f_ASAP7_75t_SL]

# The register drives only its own D and the cfg clock buffer. A buffer of its own takes the data loads
# (cfg_phase), which would otherwise slow the divided clock.
set phase_net [[$cfg_divider findITerm QN] getNet]
lassign [$cfg_divider getLocation] divider_x divider_y
set phase_buffer [new_cell [$db findMaster BUFx4f_ASAP7_75t_SL] cfg_phase_buf $divider_x [expr {$divider_y - $micron}]]
set phase_loads [odb::dbNet_create $block cfg_phase_loads]
[$phase_buffer findITerm A] connect $phase_net
[$phase_buffer findITerm Y] connect $phase_loads
foreach term [$phase_net getITerms] {
  set inst [$term getInst]
  if {[$term isInputSignal] && $inst ne $cfg_divider && $inst ne $cfg_buffer && $inst ne $phase_buffer} {
    $term disconnect
    $term connect $phase_loads
  }
}

# In shift mode the cfg mux passed scan_clk straight from the port, so the cfg sinks were clocked about 170 ps
# (FF) ahead of the core sinks and every cfg-to-core path missed hold. Its scan input takes the core root, which
# carries scan_clk in that mode, through a buffer of its own, so that the core root sees one small load.
set scan_input [$mux(cfg) findITerm B1]
lassign [$mux(cfg) getLocation] cfg_x cfg_y
set scan_buffer [new_cell [$db findMaster BUFx12f_ASAP7_75t_SL] cfg_scan_buf $cfg_x [expr {$cfg_y - $micron}]]
set scan_net [new_net cfg_scan_clk]
$scan_input disconnect
[$scan_buffer findITerm A] connect $root(core)
[$scan_buffer findITerm Y] connect $scan_net
$scan_input connect $scan_net

# TREES
build_tree $root(core) core [list $cfg_divider $scan_buffer]

# The divider and the scan buffer then move behind the first spine repeater, so that the core mux drives one
# input only.
set first_spine [[output_term [$block findInst clock_spine_core_0]] getNet]
foreach term [list $divider_clock [$scan_buffer findITerm A]] {
  $term disconnect
  $term connect $first_spine
}
build_tree $root(mem) mem {}
build_tree $root(cfg) cfg {}
global_connect
