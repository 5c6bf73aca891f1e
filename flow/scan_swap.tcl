# Yosys maps every register to DFFHQN (DFFHQx4 is excluded), and SDFH is its scan twin with the same QN output.
# The swap keeps the name, drive strength and threshold flavor. SDFH has two more pins, so swapMaster refuses
# it and each flop is rebuilt in place. SI stays open until the chains are stitched after
# global placement. Flops with an asynchronous reset (the reset synchronizers) have no scan twin and stay.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# KEPT OUT OF THE CHAINS
# The cfg divide register drives a clock, and a scan mux in a synchronizer stage only costs settling time, so
# these keep their plain flops. The divider is found from the clock buffer that carries cfg_clk, through the
# inverters and buffers in front of it.
set unscanned {}
foreach inst [$block getInsts] {
  if {[string match *clock_reset*cfg* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        lappend unscanned [$driver getName]
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  if {[regexp {u_stage[12]$} [$inst getName]]} {
    lappend unscanned [$inst getName]
  }
}
puts "scan swap: [llength $unscanned] flops stay unscanned (cfg divider, synchronizer stages)"

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
    continue
  }
  if {[$inst getName] in $unscanned} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $name"
  }
  set inst_name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops replaced by SDFH"
