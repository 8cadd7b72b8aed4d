# ----------------------------------------------------------------------------
# scan_swap.tcl  Plain flops to scan flops
# ----------------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same drive and Vt. Both have only QN,
# so the function is unchanged. The asynchronous flops of the reset
# synchronizers are DFFASRHQN and stay out of scan. SI takes the flop's own
# D until the chains are stitched after global placement, which keeps the
# netlist equivalent whatever scan_en does.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 930 "scan_swap.tcl: scan_en drives no net"
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    if {[string match DFF* $master]} {
      incr kept
    }
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 931 "scan_swap.tcl: no SDFHx${drive}_ASAP7_75t_${vt} for $master"
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]

  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {[dict get $nets D] ne "NULL"} {
    [$scan_inst findITerm SI] connect [dict get $nets D]
  }
  incr swapped
}

utl::info FLW 932 "Scan flops: $swapped swapped, $kept other flops kept"
