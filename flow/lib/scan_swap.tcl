# ==============================================================================
# scan_swap.tcl : replace plain flip-flops with scan flip-flops
# ==============================================================================
# scan_replace crashes on ASAP7, so the swap is done in odb. Each DFFHQNxN
# becomes the SDFHxN of the same threshold voltage, with D, CLK and QN on their
# old nets and SE on scan_en. SI is tied to the flop's own QN until the chains
# are stitched, so the shift path has its real load and delay.

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Scan enable net
# ------------------------------------------------------------------------------
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 901 "scan_swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
set swapped 0
set plain_left 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      incr plain_left
      utl::warn FLW 902 "scan_swap: [$inst getName] ($master_name) has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 903 "scan_swap: SDFHx${drive}_ASAP7_75t_${flavour} is not loaded"
  }

  set name   [$inst getName]
  set module [$inst getModule]
  set data   [[$inst findITerm D] getNet]
  set clock  [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_inst
  }
  [$scan_inst findITerm D]   connect $data
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm SE]  connect $scan_enable
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
  }
  [$scan_inst findITerm QN]  connect $output
  [$scan_inst findITerm SI]  connect $output
  incr swapped
}

utl::info FLW 904 "scan_swap: $swapped flip-flops replaced by SDFH, $plain_left left without a scan twin"
